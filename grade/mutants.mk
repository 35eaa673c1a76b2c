# Mutants of the grade's capture port

# Each named run must first pass on the grade's unchanged copy. A mutant counts as caught only when its run ends in
# BENCH FAIL with the miss that its patch names. A survivor is kept in the set and fails the target. A mutant that
# the locked bench cannot tell apart names the run 'proof': the ingress proof must then fail it with a
# counterexample on the output that its patch names.
.PHONY: g100-mutants
CI_TARGETS += g100-mutants

G100_MUTANTS := $(sort $(wildcard tests/cases/capture_port_mutant_*.patch))
G100_MUTANT_WORK := $(G100)/mutants
G100_DESIGN_FIELD = python3 -c 'import json, sys; d = json.load(open("designs/$(G100_LEVEL).json")); \
	print("\n".join(d["bench"]["files"] if sys.argv[1] == "bench" else d["files"]))'

# File list of the grade's bench on an RTL folder: $(call g100_files,RTL_DIR,FILE_LIST)
g100_files = { $(G100_DESIGN_FIELD) rtl | sed "s|^$(G100_SOURCES)/rtl/|$(1)/|"; ls $(G100_SOURCES)/tb/models/*.v; \
	$(G100_DESIGN_FIELD) bench; } > $(2)

g100-mutants: g100-sources
	@test -n "$(G100_MUTANTS)" || { echo "g100-mutants: no mutant in tests/cases"; exit 1; }
	rm -rf $(G100_MUTANT_WORK)
	mkdir -p $(G100_MUTANT_WORK)/unchanged
	$(call g100_files,$(G100_SOURCES)/rtl,$(G100_MUTANT_WORK)/unchanged/files.f)
	sed -n 's/^Run: //p' $(G100_MUTANTS) | sort -u > $(G100_MUTANT_WORK)/runs.txt
	@started=$$(date +%s); \
	while read -r run; do \
	    if [ "$$run" = proof ]; then \
	        echo "g100-mutants: the ingress proof on the unchanged RTL"; \
	        $(MAKE) --no-print-directory g100-ingress-proof > $(G100_MUTANT_WORK)/unchanged/proof.log 2>&1 \
	            || { echo "g100-mutants: the proof fails without a mutant (see $(G100_MUTANT_WORK)/unchanged/proof.log)"; exit 1; }; \
	        continue; \
	    fi; \
	    log=$(G100_MUTANT_WORK)/unchanged/$$(echo "$$run" | tr -c 'a-z0-9\n' '_').log; \
	    echo "g100-mutants: $$run on the unchanged RTL"; \
	    if ! timeout 600 $(call simulate,$$run,$(G100_MUTANT_WORK)/unchanged/files.f) > $$log 2>&1 < /dev/null \
	        || ! grep -qx 'BENCH PASS' $$log; then \
	        echo "g100-mutants: $$run fails without a mutant (see $$log), so it can judge none"; exit 1; \
	    fi; \
	done < $(G100_MUTANT_WORK)/runs.txt; \
	status=0; caught=0; survivors=""; \
	for patch in $(G100_MUTANTS); do \
	    name=$$(basename $$patch .patch); work=$(G100_MUTANT_WORK)/$$name; \
	    run=$$(sed -n 's/^Run: //p' $$patch); expect=$$(sed -n 's/^Expect: //p' $$patch); \
	    if [ -z "$$run" ] || [ -z "$$expect" ]; then echo "g100-mutants: $$patch lacks Run or Expect"; exit 1; fi; \
	    mkdir -p $$work; cp -r $(G100_SOURCES)/rtl $$work/; \
	    patch -s -p0 -d $$work < $$patch || exit 1; \
	    $(call g100_files,$$work/rtl,$$work/files.f); \
	    grep -qx "$$work/rtl/ingress.v" $$work/files.f \
	        || { echo "g100-mutants: $$work/files.f does not read the patched ingress"; exit 1; }; \
	    echo "g100-mutants: $$name, $$run"; \
	    if [ "$$run" = proof ]; then \
	        if ! $(MAKE) --no-print-directory g100-ingress-proof-case INGRESS_PROOF_BAD=$$patch \
	            INGRESS_PROOF_CASE=$$work/proof > $$work/proof.log 2>&1; then \
	            echo "g100-mutants: $$name SURVIVED the proof or ended undecided (see $$work/proof.log)"; status=1; \
	            survivors="$$survivors $$name"; \
	        elif ! grep -q "failed assertion ingress_miter\.$$expect" $$work/proof/sby.log; then \
	            echo "g100-mutants: $$name failed the proof without the miss '$$expect' (see $$work/proof/sby.log)"; status=1; \
	        else \
	            echo "g100-mutants: $$name caught by the proof with '$$expect'"; caught=$$((caught + 1)); \
	        fi; \
	    elif timeout 600 $(call simulate,$$run,$$work/files.f) > $$work/sim.log 2>&1 < /dev/null; then \
	        echo "g100-mutants: $$name SURVIVED $$run"; status=1; survivors="$$survivors $$name"; \
	    elif ! grep -q '^BENCH FAIL' $$work/sim.log; then \
	        echo "g100-mutants: $$name ended without a bench verdict (see $$work/sim.log)"; status=1; \
	    elif ! grep -q "MISS .*$$expect" $$work/sim.log; then \
	        echo "g100-mutants: $$name failed without the miss '$$expect' (see $$work/sim.log)"; status=1; \
	    else \
	        echo "g100-mutants: $$name caught with '$$expect'"; caught=$$((caught + 1)); \
	    fi; \
	done; \
	echo "g100-mutants: $$caught of $(words $(G100_MUTANTS)) caught in $$(( $$(date +%s) - started )) s"; \
	[ -z "$$survivors" ] || echo "g100-mutants: survivors:$$survivors"; \
	exit $$status
