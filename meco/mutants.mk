# Mutants of the CLEAR change

# Each named run must first pass on the change's unchanged copy. A mutant counts as caught only when its run ends in
# BENCH FAIL with the miss that its patch names. A survivor is kept in the set and fails the target. A mutant that
# the bench cannot tell apart names the run 'proof' and the proof of MECO_PROOFS that must fail, for example
# 'Run: proof meco-others-proof'. That proof's case target must then fail it with a counterexample on the assertion
# that the patch names after 'Expect:'. The case reads the mutant from the variable named after the target
# (MECO_OTHERS_PROOF_BAD for meco-others-proof-case) and works in the folder named by the one ending in _CASE.
.PHONY: meco-mutants
CI_TARGETS += meco-mutants

MECO_MUTANTS := $(sort $(wildcard tests/cases/clear_counters_mutant_*.patch))
MECO_MUTANT_WORK := $(MECO)/mutants
MECO_PROOFS := meco-clear-proof meco-equal-proof meco-others-proof

MECO_DESIGN_FIELD = python3 -c 'import json, sys; d = json.load(open("designs/$(MECO_LEVEL).json")); \
	print("\n".join(d["bench"]["files"] if sys.argv[1] == "bench" else d["files"]))'

# File list of the change's bench on an RTL folder: $(call meco_files,RTL_DIR,FILE_LIST)
meco_files = { $(MECO_DESIGN_FIELD) rtl | sed "s|^$(MECO_SOURCES)/rtl/|$(1)/|"; ls $(MECO_SOURCES)/tb/models/*.v; \
	$(MECO_DESIGN_FIELD) bench; } > $(2)

meco-mutants: meco-sources
	@test -n "$(MECO_MUTANTS)" || { echo "meco-mutants: no mutant in tests/cases"; exit 1; }
	rm -rf $(MECO_MUTANT_WORK)
	mkdir -p $(MECO_MUTANT_WORK)/unchanged
	$(call meco_files,$(MECO_SOURCES)/rtl,$(MECO_MUTANT_WORK)/unchanged/files.f)
	sed -n 's/^Run: //p' $(MECO_MUTANTS) | sort -u > $(MECO_MUTANT_WORK)/runs.txt
	@started=$$(date +%s); \
	while read -r run; do \
	    log=$(MECO_MUTANT_WORK)/unchanged/$$(echo "$$run" | tr -c 'a-z0-9\n' '_').log; \
	    case "$$run" in \
	    proof\ *) \
	        proof=$${run#proof }; \
	        case " $(MECO_PROOFS) " in *" $$proof "*) ;; *) echo "meco-mutants: no proof named '$$proof'"; exit 1;; esac; \
	        echo "meco-mutants: $$proof on the unchanged RTL"; \
	        $(MAKE) --no-print-directory $$proof > $$log 2>&1 \
	            || { echo "meco-mutants: $$proof fails without a mutant (see $$log)"; exit 1; };; \
	    *) \
	        echo "meco-mutants: $$run on the unchanged RTL"; \
	        if ! timeout 600 $(call simulate,$$run,$(MECO_MUTANT_WORK)/unchanged/files.f) > $$log 2>&1 < /dev/null \
	            || ! grep -qx 'BENCH PASS' $$log; then \
	            echo "meco-mutants: $$run fails without a mutant (see $$log), so it can judge none"; exit 1; \
	        fi;; \
	    esac; \
	done < $(MECO_MUTANT_WORK)/runs.txt; \
	status=0; caught=0; survivors=""; \
	for patch in $(MECO_MUTANTS); do \
	    name=$$(basename $$patch .patch); work=$(MECO_MUTANT_WORK)/$$name; \
	    run=$$(sed -n 's/^Run: //p' $$patch); expect=$$(sed -n 's/^Expect: //p' $$patch); \
	    if [ -z "$$run" ] || [ -z "$$expect" ]; then echo "meco-mutants: $$patch lacks Run or Expect"; exit 1; fi; \
	    mkdir -p $$work; cp -r $(MECO_SOURCES)/rtl $$work/; \
	    patch -s -p0 -d $$work < $$patch || exit 1; \
	    echo "meco-mutants: $$name, $$run"; \
	    case "$$run" in \
	    proof\ *) \
	        proof=$${run#proof }; \
	        variable=$$(echo "$$proof" | tr 'a-z-' 'A-Z_'); \
	        if $(MAKE) --no-print-directory $$proof-case $${variable}_BAD=$$patch $${variable}_CASE=$$work/proof \
	            > $$work/proof.log 2>&1; then \
	            echo "meco-mutants: $$name caught by $$proof with '$$expect'"; caught=$$((caught + 1)); \
	        elif grep -q 'the proof passed the bad copy' $$work/proof.log; then \
	            echo "meco-mutants: $$name SURVIVED $$proof"; status=1; survivors="$$survivors $$name"; \
	        else \
	            echo "meco-mutants: $$name failed $$proof without the miss '$$expect' or ended undecided" \
	                "(see $$work/proof.log)"; status=1; \
	        fi;; \
	    *) \
	        $(call meco_files,$$work/rtl,$$work/files.f); \
	        grep -qx "$$work/rtl/ingress.v" $$work/files.f \
	            || { echo "meco-mutants: $$work/files.f does not read the patched ingress"; exit 1; }; \
	        if timeout 600 $(call simulate,$$run,$$work/files.f) > $$work/sim.log 2>&1 < /dev/null; then \
	            echo "meco-mutants: $$name SURVIVED $$run"; status=1; survivors="$$survivors $$name"; \
	        elif ! grep -q '^BENCH FAIL' $$work/sim.log; then \
	            echo "meco-mutants: $$name ended without a bench verdict (see $$work/sim.log)"; status=1; \
	        elif ! grep -q "MISS .*$$expect" $$work/sim.log; then \
	            echo "meco-mutants: $$name failed without the miss '$$expect' (see $$work/sim.log)"; status=1; \
	        else \
	            echo "meco-mutants: $$name caught with '$$expect'"; caught=$$((caught + 1)); \
	        fi;; \
	    esac; \
	done; \
	echo "meco-mutants: $$caught of $(words $(MECO_MUTANTS)) caught in $$(( $$(date +%s) - started )) s"; \
	[ -z "$$survivors" ] || echo "meco-mutants: survivors:$$survivors"; \
	exit $$status
