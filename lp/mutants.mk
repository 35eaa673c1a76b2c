# Mutants of the memory clock gating and of the mend of the stop and the held ring response

# Each named run must first pass on the unchanged revision B sources. A mutant counts as caught only when its run
# ends in BENCH FAIL with the miss that its patch names. A survivor is kept in the set and fails the target. A gate
# held open changes only the power, so such a mutant names the run 'proof' and the proof of LP_PROOFS that must
# fail, for example 'Run: proof lp-wrapper-proof-512'. That proof's case target must then fail it with a
# counterexample on the assertion that the patch names after 'Expect:'. The case reads the mutant from the variable
# named after the target (LP_WRAPPER_PROOF_512_BAD for lp-wrapper-proof-512-case) and works in the folder named by
# the one ending in _CASE.
.PHONY: lp-mutants
CI_TARGETS += lp-mutants

LP_MUTANTS := $(sort $(wildcard tests/cases/memory_gating_mutant_*.patch tests/cases/stop_mend_mutant_*.patch))
LP_MUTANT_WORK := $(LP)/mutants
LP_PROOFS := lp-wrapper-proof-512 lp-wrapper-proof-256

LP_DESIGN_FIELD = python3 -c 'import json, sys; d = json.load(open("designs/$(LP_LEVEL).json")); \
	print("\n".join(d["bench"]["files"] if sys.argv[1] == "bench" else d["files"]))'

# File list of the revision B bench on an RTL folder: $(call lp_files,RTL_DIR,FILE_LIST)
lp_files = { $(LP_DESIGN_FIELD) rtl | sed "s|^$(LP_SOURCES)/rtl/|$(1)/|"; ls $(LP_SOURCES)/tb/models/*.v; \
	$(LP_DESIGN_FIELD) bench; } > $(2)

lp-mutants: lp-sources
	@test -n "$(LP_MUTANTS)" || { echo "lp-mutants: no mutant in tests/cases"; exit 1; }
	rm -rf $(LP_MUTANT_WORK)
	mkdir -p $(LP_MUTANT_WORK)/unchanged
	$(call lp_files,$(LP_SOURCES)/rtl,$(LP_MUTANT_WORK)/unchanged/files.f)
	sed -n 's/^Run: //p' $(LP_MUTANTS) | sort -u > $(LP_MUTANT_WORK)/runs.txt
	@started=$$(date +%s); \
	while read -r run; do \
	    log=$(LP_MUTANT_WORK)/unchanged/$$(echo "$$run" | tr -c 'a-z0-9\n' '_').log; \
	    case "$$run" in \
	    proof\ *) \
	        proof=$${run#proof }; \
	        case " $(LP_PROOFS) " in *" $$proof "*) ;; *) echo "lp-mutants: no proof named '$$proof'"; exit 1;; esac; \
	        echo "lp-mutants: $$proof on the unchanged RTL"; \
	        $(MAKE) --no-print-directory $$proof > $$log 2>&1 \
	            || { echo "lp-mutants: $$proof fails without a mutant (see $$log)"; exit 1; };; \
	    *) \
	        echo "lp-mutants: $$run on the unchanged RTL"; \
	        if ! timeout 600 $(call simulate,$$run,$(LP_MUTANT_WORK)/unchanged/files.f) > $$log 2>&1 < /dev/null \
	            || ! grep -qx 'BENCH PASS' $$log; then \
	            echo "lp-mutants: $$run fails without a mutant (see $$log), so it can judge none"; exit 1; \
	        fi;; \
	    esac; \
	done < $(LP_MUTANT_WORK)/runs.txt; \
	status=0; caught=0; survivors=""; \
	for patch in $(LP_MUTANTS); do \
	    name=$$(basename $$patch .patch); work=$(LP_MUTANT_WORK)/$$name; \
	    run=$$(sed -n 's/^Run: //p' $$patch); expect=$$(sed -n 's/^Expect: //p' $$patch); \
	    if [ -z "$$run" ] || [ -z "$$expect" ]; then echo "lp-mutants: $$patch lacks Run or Expect"; exit 1; fi; \
	    mkdir -p $$work; cp -r $(LP_SOURCES)/rtl $$work/; \
	    patch -s -p0 -d $$work < $$patch || exit 1; \
	    echo "lp-mutants: $$name, $$run"; \
	    case "$$run" in \
	    proof\ *) \
	        proof=$${run#proof }; \
	        variable=$$(echo "$$proof" | tr 'a-z-' 'A-Z_'); \
	        if $(MAKE) --no-print-directory $$proof-case $${variable}_BAD=$$patch $${variable}_CASE=$$work/proof \
	            > $$work/proof.log 2>&1; then \
	            echo "lp-mutants: $$name caught by $$proof with '$$expect'"; caught=$$((caught + 1)); \
	        elif grep -q 'the proof passed the bad copy' $$work/proof.log; then \
	            echo "lp-mutants: $$name SURVIVED $$proof"; status=1; survivors="$$survivors $$name"; \
	        else \
	            echo "lp-mutants: $$name failed $$proof without the miss '$$expect' or ended undecided" \
	                "(see $$work/proof.log)"; status=1; \
	        fi;; \
	    *) \
	        $(call lp_files,$$work/rtl,$$work/files.f); \
	        for file in $$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $$patch); do \
	            grep -qx "$$work/$$file" $$work/files.f \
	                || { echo "lp-mutants: $$work/files.f does not read the patched $$file"; exit 1; }; \
	        done; \
	        if timeout 600 $(call simulate,$$run,$$work/files.f) > $$work/sim.log 2>&1 < /dev/null; then \
	            echo "lp-mutants: $$name SURVIVED $$run"; status=1; survivors="$$survivors $$name"; \
	        elif ! grep -q '^BENCH FAIL' $$work/sim.log; then \
	            echo "lp-mutants: $$name ended without a bench verdict (see $$work/sim.log)"; status=1; \
	        elif ! grep -q "MISS .*$$expect" $$work/sim.log; then \
	            echo "lp-mutants: $$name failed without the miss '$$expect' (see $$work/sim.log)"; status=1; \
	        else \
	            echo "lp-mutants: $$name caught with '$$expect'"; caught=$$((caught + 1)); \
	        fi;; \
	    esac; \
	done; \
	echo "lp-mutants: $$caught of $(words $(LP_MUTANTS)) caught in $$(( $$(date +%s) - started )) s"; \
	[ -z "$$survivors" ] || echo "lp-mutants: survivors:$$survivors"; \
	exit $$status
