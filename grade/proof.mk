# Ingress proof of the grade

# The grade's ingress against the 1.1 ingress, from reset, for every input sequence, then a bad grade copy that
# must fail. The proof runs on one process under a wall-clock limit, and only the status PASS counts as proved.
.PHONY: g100-ingress-proof g100-ingress-proof-case
CI_TARGETS += g100-ingress-proof g100-ingress-proof-case

INGRESS_PROOF := $(G100)/ingress_proof
INGRESS_PROOF_CASE := $(G100)/ingress_proof_case
INGRESS_PROOF_BAD := tests/cases/capture_port_proof_bad.patch
INGRESS_PROOF_FILES := grade/ingress_proof.sby grade/ingress_miter.sv
INGRESS_PROOF_TIMEOUT := 900

# Fill a proof folder with both ingress copies under their own names: $(call ingress_proof_setup,WORK,GRADE_INGRESS)
# Both copies instantiate a module named clock_gate, so the two copies of it must be the same file.
ingress_proof_setup = \
	command -v sby > /dev/null || { echo "$@: sby is not installed"; exit 1; }; \
	cmp $(ECO_SOURCES)/rtl/sky130/clock_gate.v $(G100_SOURCES)/rtl/sky130/clock_gate.v \
	    || { echo "$@: the 1.1 and grade clock gates differ"; exit 1; }; \
	mkdir -p $(1); \
	sed 's/^module ingress /module ingress_release_1_1 /' $(ECO_SOURCES)/rtl/ingress.v > $(1)/ingress_release_1_1.v; \
	sed 's/^module ingress /module ingress_grade /' $(2) > $(1)/ingress_grade.v; \
	grep -q '^module ingress_release_1_1 ' $(1)/ingress_release_1_1.v \
	    && grep -q '^module ingress_grade ' $(1)/ingress_grade.v \
	    || { echo "$@: no ingress module to rename"; exit 1; }; \
	cp $(ECO_SOURCES)/rtl/sky130/clock_gate.v $(INGRESS_PROOF_FILES) $(1)/

# Run the proof in a folder and keep its exit code: $(call ingress_proof_run,WORK)
ingress_proof_run = \
	echo "$@: proving in $(1), at most $(INGRESS_PROOF_TIMEOUT) s"; \
	started=$$(date +%s); \
	status=0; \
	( cd $(1) && timeout $(INGRESS_PROOF_TIMEOUT) sby -f -j 1 ingress_proof.sby > sby.log 2>&1 ) || status=$$?; \
	echo "$@: sby ended with exit code $$status after $$(( $$(date +%s) - started )) s"; \
	[ "$$status" -ne 124 ] || { echo "$@: the proof ran out of time"; exit 1; }; \
	verdict=$$(cut -d' ' -f1 $(1)/ingress_proof/status 2>/dev/null || true); \
	frame=$$(sed -n 's/.*engine_0: \([0-9]*\) : .*/\1/p' $(1)/sby.log | tail -1); \
	echo "$@: last frame of the engine $${frame:-none}"; \
	grep -E 'engine_0: Property proved|summary: (engine_0|  failed|  and)|DONE \(' $(1)/sby.log | sed "s|^|$@: |" || true

g100-ingress-proof: g100-sources eco-sources
	rm -rf $(INGRESS_PROOF)
	@$(call ingress_proof_setup,$(INGRESS_PROOF),$(G100_SOURCES)/rtl/ingress.v)
	@$(call ingress_proof_run,$(INGRESS_PROOF)); \
	if [ "$$status" -ne 0 ] || [ "$$verdict" != PASS ] || ! grep -q 'DONE (PASS, rc=0)' $(INGRESS_PROOF)/sby.log \
	    || ! grep -q 'engine_0: Property proved' $(INGRESS_PROOF)/sby.log; then \
	    echo "$@: FAIL, status '$$verdict' (see $(INGRESS_PROOF)/sby.log)"; exit 1; \
	fi; \
	echo "$@: PASS, every ingress output of the grade equals that of 1.1 in every cycle from reset"

# The bad copy must end in FAIL with a counterexample on an output, never in an error or an undecided run
g100-ingress-proof-case: g100-sources eco-sources $(INGRESS_PROOF_BAD)
	rm -rf $(INGRESS_PROOF_CASE)
	mkdir -p $(INGRESS_PROOF_CASE)/rtl
	cp $(G100_SOURCES)/rtl/ingress.v $(INGRESS_PROOF_CASE)/rtl/
	patch -s -p0 -d $(INGRESS_PROOF_CASE) < $(INGRESS_PROOF_BAD)
	@$(call ingress_proof_setup,$(INGRESS_PROOF_CASE),$(INGRESS_PROOF_CASE)/rtl/ingress.v)
	@$(call ingress_proof_run,$(INGRESS_PROOF_CASE)); \
	if [ "$$status" -eq 0 ] || [ "$$verdict" = PASS ]; then \
	    echo "$@: the proof passed the bad copy"; exit 1; \
	elif [ "$$status" -ne 2 ] || [ "$$verdict" != FAIL ] || ! grep -q 'DONE (FAIL, rc=2)' $(INGRESS_PROOF_CASE)/sby.log; then \
	    echo "$@: the proof ended in '$$verdict' without a counterexample (see $(INGRESS_PROOF_CASE)/sby.log)"; exit 1; \
	elif [ ! -s $(INGRESS_PROOF_CASE)/ingress_proof/engine_0/trace.vcd ] \
	    || ! grep -q 'summary:   failed assertion ingress_miter\.equal_' $(INGRESS_PROOF_CASE)/sby.log; then \
	    echo "$@: the proof failed without a trace on an output (see $(INGRESS_PROOF_CASE)/sby.log)"; exit 1; \
	fi; \
	echo "$@: the proof failed the bad copy with a counterexample, as it must"
