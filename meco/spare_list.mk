# Spare list of the grade's base, with the spares that the CLEAR change connected

.PHONY: spare-list spare-list-case
CI_TARGETS += spare-list-case

# The rule reads both layouts as built and never starts a rebuild of either level
SPARE_LIST_BASE ?= $(G100)/final/$(TOP).def
SPARE_LIST_CHANGED ?= $(MECO)/final/$(TOP).def
SPARE_LIST := doc/spare_cells.rst

spare-list: scripts/spare_list.py
	python3 scripts/spare_list.py $(SPARE_LIST_BASE) --changed $(SPARE_LIST_CHANGED) --out $(SPARE_LIST)

# A DEF without spares and one with a cluster of another mix, each of which must fail on its own message
SPARE_LIST_CASE := $(CHECKS)/spare_list_case

spare-list-case: scripts/spare_list.py tests/cases/spare_list_no_spares.def tests/cases/spare_list_odd_mix.def
	@rm -rf $(SPARE_LIST_CASE)
	@mkdir -p $(SPARE_LIST_CASE)
	@for case in no_spares:'holds no spare cells' odd_mix:'clusters differ from the mix'; do \
	    name=$${case%%:*}; expect=$${case#*:}; log=$(SPARE_LIST_CASE)/$$name.log; \
	    echo "spare-list-case: tests/cases/spare_list_$$name.def"; \
	    if python3 scripts/spare_list.py tests/cases/spare_list_$$name.def \
	        --out $(SPARE_LIST_CASE)/$$name.rst > $$log 2>&1; then \
	        echo "spare-list-case: the list was written from spare_list_$$name.def"; exit 1; \
	    fi; \
	    grep -q "FAIL, .*$$expect" $$log \
	        || { echo "spare-list-case: spare_list_$$name.def failed without '$$expect' (see $$log)"; exit 1; }; \
	    echo "spare-list-case: spare_list_$$name.def failed with '$$expect', as it must"; \
	done
