# Proofs of the CLEAR change

# The CLEAR property holds on the patched ingress, the patched ingress with CLEAR low equals the grade's ingress,
# and with CLEAR free it equals the grade's ingress at every output but the two counters. Each proof has a bad copy
# that must fail on the assertion that its patch names after "Expect:". Every run is on one process under a
# wall-clock limit, and only the status PASS counts as proved.
.PHONY: meco-clear-proof meco-clear-proof-case meco-equal-proof meco-equal-proof-case meco-others-proof \
	meco-others-proof-case
CI_TARGETS += meco-clear-proof meco-clear-proof-case meco-equal-proof meco-equal-proof-case meco-others-proof \
	meco-others-proof-case

MECO_PROOF_TIMEOUT := 900
MECO_CLEAR_PROOF := $(MECO)/clear_proof
MECO_CLEAR_PROOF_CASE := $(MECO)/clear_proof_case
MECO_CLEAR_PROOF_BAD := tests/cases/clear_counters_proof_bad.patch
MECO_CLEAR_PROOF_FILES := meco/clear_proof.sby meco/clear_property.sv meco/clock_gate_cell.v
MECO_EQUAL_PROOF := $(MECO)/equal_proof
MECO_EQUAL_PROOF_CASE := $(MECO)/equal_proof_case
MECO_EQUAL_PROOF_BAD := tests/cases/clear_counters_equal_bad.patch
MECO_EQUAL_PROOF_FILES := meco/equal_proof.sby meco/equal_miter.sv meco/clock_gate_cell.v
MECO_OTHERS_PROOF := $(MECO)/others_proof
MECO_OTHERS_PROOF_CASE := $(MECO)/others_proof_case
MECO_OTHERS_PROOF_BAD := tests/cases/clear_counters_others_bad.patch
MECO_OTHERS_PROOF_FILES := meco/others_proof.sby meco/others_miter.sv meco/clock_gate_cell.v

# Fill a folder for the CLEAR property: $(call meco_clear_setup,WORK,INGRESS)
meco_clear_setup = \
	command -v sby > /dev/null || { echo "$@: sby is not installed"; exit 1; }; \
	grep -q '^module ingress ' $(2) || { echo "$@: no ingress module in $(2)"; exit 1; }; \
	mkdir -p $(1); \
	cp $(2) $(1)/ingress.v; \
	cp $(MECO_SOURCES)/rtl/sky130/clock_gate.v $(MECO_CLEAR_PROOF_FILES) $(1)/

# Fill a folder with the grade's ingress and a 1.4 ingress under their own names:
# $(call meco_equal_setup,WORK,INGRESS,PROOF_FILES)
# Both copies instantiate a module named clock_gate, so the two copies of it must be the same file.
meco_equal_setup = \
	command -v sby > /dev/null || { echo "$@: sby is not installed"; exit 1; }; \
	cmp $(G100_SOURCES)/rtl/sky130/clock_gate.v $(MECO_SOURCES)/rtl/sky130/clock_gate.v \
	    || { echo "$@: the grade and 1.4 clock gates differ"; exit 1; }; \
	mkdir -p $(1); \
	sed 's/^module ingress /module ingress_grade /' $(G100_SOURCES)/rtl/ingress.v > $(1)/ingress_grade.v; \
	sed 's/^module ingress /module ingress_release_1_4 /' $(2) > $(1)/ingress_release_1_4.v; \
	grep -q '^module ingress_grade ' $(1)/ingress_grade.v \
	    && grep -q '^module ingress_release_1_4 ' $(1)/ingress_release_1_4.v \
	    || { echo "$@: no ingress module to rename"; exit 1; }; \
	cp $(MECO_SOURCES)/rtl/sky130/clock_gate.v $(3) $(1)/

# Run one sby job and keep its exit code, status and log: $(call meco_proof_run,WORK,SBY_FILE,TASK,JOB)
meco_proof_run = \
	echo "$@: running $(4) in $(1), at most $(MECO_PROOF_TIMEOUT) s"; \
	started=$$(date +%s); \
	status=0; \
	( cd $(1) && timeout $(MECO_PROOF_TIMEOUT) sby -f -j 1 $(2) $(3) > $(4).log 2>&1 ) || status=$$?; \
	echo "$@: sby ended with exit code $$status after $$(( $$(date +%s) - started )) s"; \
	[ "$$status" -ne 124 ] || { echo "$@: $(4) ran out of time"; exit 1; }; \
	log=$(1)/$(4).log; \
	verdict=$$(cut -d' ' -f1 $(1)/$(4)/status 2>/dev/null || true); \
	frame=$$(sed -n 's/.*engine_0: \([0-9]*\) : .*/\1/p' $$log | tail -1); \
	[ -z "$$frame" ] || echo "$@: last frame of the engine $$frame"; \
	grep -E 'engine_0: Property proved|summary: (engine_0|  failed|  reached|  and)|DONE \(' $$log | sed "s|^|$@: |" || true

# Check that the model holds every assertion named in the property file: $(call meco_model_asserts,JOB_DIR,FILE)
# A dropped or renamed assertion would otherwise pass unseen.
meco_model_asserts = \
	named=$$(grep -cE '^ *[A-Za-z0-9_]+: assert ' $(2) || true); \
	modelled=$$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["asserts"]))' \
	    $(1)/model/design_aiger.ywa) || { echo "$@: no assertion list in $(1)/model"; exit 1; }; \
	if [ "$$named" -eq 0 ] || [ "$$named" -ne "$$modelled" ]; then \
	    echo "$@: $$modelled assertions in the model, $$named named in $(2)"; exit 1; \
	fi; \
	echo "$@: $$modelled assertions in the model"

# Judge a run on a bad copy: $(call meco_proof_failed,JOB_DIR,MODULE,BAD_PATCH)
# It must end in FAIL with a trace on the assertion that the patch names, never in an error or an undecided run.
meco_proof_failed = \
	expect=$$(sed -n 's/^Expect: //p' $(3)); \
	[ -n "$$expect" ] || { echo "$@: $(3) names no assertion after Expect"; exit 1; }; \
	if [ "$$status" -eq 0 ] || [ "$$verdict" = PASS ]; then \
	    echo "$@: the proof passed the bad copy"; exit 1; \
	elif [ "$$status" -ne 2 ] || [ "$$verdict" != FAIL ] || ! grep -q 'DONE (FAIL, rc=2)' $$log; then \
	    echo "$@: the proof ended in '$$verdict' without a counterexample (see $$log)"; exit 1; \
	elif [ ! -s $(1)/engine_0/trace.vcd ] || ! grep -q "summary:   failed assertion $(2)\.$$expect " $$log; then \
	    echo "$@: the proof failed without a trace on $$expect (see $$log)"; exit 1; \
	fi; \
	echo "$@: the proof failed the bad copy on $$expect with a counterexample, as it must"

meco-clear-proof: meco-sources
	rm -rf $(MECO_CLEAR_PROOF)
	@$(call meco_clear_setup,$(MECO_CLEAR_PROOF),$(MECO_SOURCES)/rtl/ingress.v)
	@$(call meco_proof_run,$(MECO_CLEAR_PROOF),clear_proof.sby,prove,clear_proof_prove); \
	if [ "$$status" -ne 0 ] || [ "$$verdict" != PASS ] || ! grep -q 'DONE (PASS, rc=0)' $$log \
	    || ! grep -q 'engine_0: Property proved' $$log; then \
	    echo "$@: FAIL, status '$$verdict' (see $$log)"; exit 1; \
	fi; \
	$(call meco_model_asserts,$(MECO_CLEAR_PROOF)/clear_proof_prove,meco/clear_property.sv)
	@# Reach every cover, so that the property is seen to judge a CLEAR that meets a discard or a burst end
	@$(call meco_proof_run,$(MECO_CLEAR_PROOF),clear_proof.sby,cover,clear_proof_cover); \
	if [ "$$status" -ne 0 ] || [ "$$verdict" != PASS ] || ! grep -q 'DONE (PASS, rc=0)' $$log; then \
	    echo "$@: FAIL, the covers ended in '$$verdict' (see $$log)"; exit 1; \
	fi; \
	covers=$$(sed -n 's/^ *\([A-Za-z0-9_]*\): cover .*/\1/p' meco/clear_property.sv); \
	[ -n "$$covers" ] || { echo "$@: no cover in meco/clear_property.sv"; exit 1; }; \
	for cover in $$covers; do \
	    grep -q "summary:   reached cover statement clear_property\.$$cover " $$log \
	        || { echo "$@: FAIL, $$cover was not reached (see $$log)"; exit 1; }; \
	done; \
	echo "$@: PASS, both counters read 0 after every CLEAR, and a CLEAR meets a discard and a burst end"

meco-clear-proof-case: meco-sources $(MECO_CLEAR_PROOF_BAD)
	rm -rf $(MECO_CLEAR_PROOF_CASE)
	mkdir -p $(MECO_CLEAR_PROOF_CASE)/rtl
	cp $(MECO_SOURCES)/rtl/ingress.v $(MECO_CLEAR_PROOF_CASE)/rtl/
	patch -s -p0 -d $(MECO_CLEAR_PROOF_CASE) < $(MECO_CLEAR_PROOF_BAD)
	@$(call meco_clear_setup,$(MECO_CLEAR_PROOF_CASE),$(MECO_CLEAR_PROOF_CASE)/rtl/ingress.v)
	@$(call meco_proof_run,$(MECO_CLEAR_PROOF_CASE),clear_proof.sby,prove,clear_proof_prove); \
	$(call meco_proof_failed,$(MECO_CLEAR_PROOF_CASE)/clear_proof_prove,clear_property,$(MECO_CLEAR_PROOF_BAD))

meco-equal-proof: meco-sources g100-sources
	rm -rf $(MECO_EQUAL_PROOF)
	@$(call meco_equal_setup,$(MECO_EQUAL_PROOF),$(MECO_SOURCES)/rtl/ingress.v,$(MECO_EQUAL_PROOF_FILES))
	@$(call meco_proof_run,$(MECO_EQUAL_PROOF),equal_proof.sby,,equal_proof); \
	if [ "$$status" -ne 0 ] || [ "$$verdict" != PASS ] || ! grep -q 'DONE (PASS, rc=0)' $$log \
	    || ! grep -q 'engine_0: Property proved' $$log; then \
	    echo "$@: FAIL, status '$$verdict' (see $$log)"; exit 1; \
	fi; \
	$(call meco_model_asserts,$(MECO_EQUAL_PROOF)/equal_proof,meco/equal_miter.sv); \
	echo "$@: PASS, with CLEAR low every ingress output of 1.4 equals that of the grade in every cycle from reset"

meco-equal-proof-case: meco-sources g100-sources $(MECO_EQUAL_PROOF_BAD)
	rm -rf $(MECO_EQUAL_PROOF_CASE)
	mkdir -p $(MECO_EQUAL_PROOF_CASE)/rtl
	cp $(MECO_SOURCES)/rtl/ingress.v $(MECO_EQUAL_PROOF_CASE)/rtl/
	patch -s -p0 -d $(MECO_EQUAL_PROOF_CASE) < $(MECO_EQUAL_PROOF_BAD)
	@$(call meco_equal_setup,$(MECO_EQUAL_PROOF_CASE),$(MECO_EQUAL_PROOF_CASE)/rtl/ingress.v,$(MECO_EQUAL_PROOF_FILES))
	@$(call meco_proof_run,$(MECO_EQUAL_PROOF_CASE),equal_proof.sby,,equal_proof); \
	$(call meco_proof_failed,$(MECO_EQUAL_PROOF_CASE)/equal_proof,equal_miter,$(MECO_EQUAL_PROOF_BAD))

meco-others-proof: meco-sources g100-sources
	rm -rf $(MECO_OTHERS_PROOF)
	@$(call meco_equal_setup,$(MECO_OTHERS_PROOF),$(MECO_SOURCES)/rtl/ingress.v,$(MECO_OTHERS_PROOF_FILES))
	@$(call meco_proof_run,$(MECO_OTHERS_PROOF),others_proof.sby,prove,others_proof_prove); \
	if [ "$$status" -ne 0 ] || [ "$$verdict" != PASS ] || ! grep -q 'DONE (PASS, rc=0)' $$log \
	    || ! grep -q 'engine_0: Property proved' $$log; then \
	    echo "$@: FAIL, status '$$verdict' (see $$log)"; exit 1; \
	fi; \
	$(call meco_model_asserts,$(MECO_OTHERS_PROOF)/others_proof_prove,meco/others_miter.sv)
	@# Reach a CLEAR that only the 1.4 gate lets through, so that the proof is seen to cover the idle ingress
	@$(call meco_proof_run,$(MECO_OTHERS_PROOF),others_proof.sby,cover,others_proof_cover); \
	if [ "$$status" -ne 0 ] || [ "$$verdict" != PASS ] || ! grep -q 'DONE (PASS, rc=0)' $$log \
	    || ! grep -q 'summary:   reached cover statement others_miter\.idle_clear ' $$log; then \
	    echo "$@: FAIL, idle_clear was not reached, the covers ended in '$$verdict' (see $$log)"; exit 1; \
	fi; \
	echo "$@: PASS, with CLEAR free every ingress output of 1.4 but the two counters equals that of the grade" \
	    "in every cycle from reset"

meco-others-proof-case: meco-sources g100-sources $(MECO_OTHERS_PROOF_BAD)
	rm -rf $(MECO_OTHERS_PROOF_CASE)
	mkdir -p $(MECO_OTHERS_PROOF_CASE)/rtl
	cp $(MECO_SOURCES)/rtl/ingress.v $(MECO_OTHERS_PROOF_CASE)/rtl/
	patch -s -p0 -d $(MECO_OTHERS_PROOF_CASE) < $(MECO_OTHERS_PROOF_BAD)
	@$(call meco_equal_setup,$(MECO_OTHERS_PROOF_CASE),$(MECO_OTHERS_PROOF_CASE)/rtl/ingress.v,$(MECO_OTHERS_PROOF_FILES))
	@$(call meco_proof_run,$(MECO_OTHERS_PROOF_CASE),others_proof.sby,prove,others_proof_prove); \
	$(call meco_proof_failed,$(MECO_OTHERS_PROOF_CASE)/others_proof_prove,others_miter,$(MECO_OTHERS_PROOF_BAD))
