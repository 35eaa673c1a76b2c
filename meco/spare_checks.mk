# Spare cells of the grade's base: bad cases for the floorplan, clock-gating and scan flush checks

.PHONY: spare-floorplan-case g100-spare-floorplan-case spare-clock-gating-case spare-scan-shift-case \
	g100-spare-scan-shift-case
CI_TARGETS += spare-clock-gating-case g100-spare-floorplan-case g100-spare-scan-shift-case

# Fail unless a failing item of a floorplan check log shows each text of a list: $(call expect_failed_items,LIST,LOG,TARGET)
expect_failed_items = while IFS= read -r text; do \
	    awk -v text="$$text" '/^  FAIL/ && index($$0, text) { found = 1 } END { exit !found }' $(2) \
	        || { echo "$(3): no failing item shows '$$text' (see $(2))"; exit 1; }; \
	done < $(1)

# Floorplan check on a copy of a placed layout with one fault planted in each spare item
# The copy is a database, because a DEF would drop dont_touch. Each fault must fail its own item, whose text the
# generator lists, and not only the chain items that some faults also break.
SPARE_CASE_LAYOUT := $(G100)/place/$(TOP).odb
SPARE_CASE_SETTINGS := $(G100_SOURCES)/flow/settings_$(G100_LEVEL).tcl
SPARE_CASE := $(G100)/check_case/spare_faults

spare-floorplan-case: LEVEL_SETTINGS = $(SPARE_CASE_SETTINGS)
spare-floorplan-case: $(SPARE_CASE_LAYOUT) $(SPARE_CASE_SETTINGS) tests/cases/spare_bad.tcl scripts/check_floorplan.tcl
	rm -rf $(SPARE_CASE)
	mkdir -p $(SPARE_CASE)
	SPARE_CASE_LAYOUT=$< SPARE_CASE_DIR=$(SPARE_CASE) $(LAYPNR) -log $(SPARE_CASE)/spare_bad.log tests/cases/spare_bad.tcl
	@if CHECK_LAYOUT=$(SPARE_CASE)/$(TOP).odb $(LAYPNR) -log $(SPARE_CASE)/check_floorplan.log \
	    scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "spare-floorplan-case: the check passed a layout with faulty spares"; exit 1; \
	fi
	@grep '^  FAIL' $(SPARE_CASE)/check_floorplan.log
	@$(call expect_failed_items,$(SPARE_CASE)/expected.txt,$(SPARE_CASE)/check_floorplan.log,spare-floorplan-case)
	@echo "spare-floorplan-case: the check failed all $$(wc -l < $(SPARE_CASE)/expected.txt) spare faults, as it must"

g100-spare-floorplan-case: g100-place
	$(MAKE) --no-print-directory spare-floorplan-case

# Clock-gating check on a netlist whose spare flops sit behind the ingress and ring-node gates but for one on the
# free clock, which must fail on that spare alone
SPARE_CLOCK_GATING_CASE := $(CHECKS)/clock_gating_spare_case.rpt

spare-clock-gating-case: tests/cases/clock_gating_spare_bad.v scripts/clock_gating_check.py
	@mkdir -p $(dir $(SPARE_CLOCK_GATING_CASE))
	@rm -f $(SPARE_CLOCK_GATING_CASE)
	@if python3 scripts/clock_gating_check.py $< --report $(SPARE_CLOCK_GATING_CASE); then \
	    echo "spare-clock-gating-case: the check passed a spare flop on the free clock"; exit 1; \
	fi
	@if [ "$$(grep -c '^fault: ' $(SPARE_CLOCK_GATING_CASE))" != 1 ] \
	    || ! grep -q "^fault: spare_02_flop: spare flop behind no unit's gate" $(SPARE_CLOCK_GATING_CASE); then \
	    echo "spare-clock-gating-case: the check failed, but not on the spare flop on the free clock alone"; exit 1; \
	fi
	@if ! grep -Eq '^  u_ingress +1$$' $(SPARE_CLOCK_GATING_CASE) || ! grep -Eq '^  u_ring_node +1$$' $(SPARE_CLOCK_GATING_CASE); then \
	    echo "spare-clock-gating-case: the gated spare flops are not counted in the ingress and ring node"; exit 1; \
	fi
	@echo "spare-clock-gating-case: the check failed the spare flop on the free clock alone, as it must"

# Scan flush check on the grade's placed netlist with a spare flop left out of the chain listing, which must stop on
# that spare before it simulates
SPARE_SCAN_NETLIST := $(G100)/place/$(TOP).v
SPARE_SCAN_CHAINS := $(G100)/place/scan_chains.txt
SPARE_SCAN_CASE := $(G100)/checks/scan_shift_unlisted_spare

spare-scan-shift-case: $(SPARE_SCAN_NETLIST) $(SPARE_SCAN_CHAINS) tests/cases/scan_chains_unlisted_spare.py \
	scripts/scan_shift_check.py
	rm -rf $(SPARE_SCAN_CASE)
	mkdir -p $(SPARE_SCAN_CASE)
	python3 tests/cases/scan_chains_unlisted_spare.py $(SPARE_SCAN_CHAINS) $(SPARE_SCAN_CASE)/scan_chains.txt
	@if python3 scripts/scan_shift_check.py --netlist $(SPARE_SCAN_NETLIST) --chains $(SPARE_SCAN_CASE)/scan_chains.txt \
	    --work $(SPARE_SCAN_CASE)/work -- $(call check_sim_sky130,$(SPARE_SCAN_CASE)/work/files.f,tb_scan_shift) \
	    > $(SPARE_SCAN_CASE)/scan_shift_check.log 2>&1; then \
	    echo "spare-scan-shift-case: the check passed a listing without a spare flop"; exit 1; \
	fi
	@grep 'FAIL, .* spare flops of the netlist are on no listed chain' $(SPARE_SCAN_CASE)/scan_shift_check.log \
	    || { echo "spare-scan-shift-case: the check failed, but not on the unlisted spare flop (see $(SPARE_SCAN_CASE)/scan_shift_check.log)"; exit 1; }
	@echo "spare-scan-shift-case: the check stopped on the unlisted spare flop, as it must"

g100-spare-scan-shift-case: g100-place
	$(G100_MAKE) build/place/$(TOP).v
	$(MAKE) --no-print-directory spare-scan-shift-case
