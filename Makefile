# Mitosis-CRE build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

TOP := mitosis_cre

# Level of the sky130 build: $(TOP) for releases 1.0 and 1.1, $(TOP)_100 for the 100 MHz grade. The level names
# its functional constraints, which hold its period and port budgets, and its own synthesis and layout settings.
LEVEL ?= $(TOP)
FUNC_SDC := constraints/$(LEVEL)_func.sdc
LEVEL_SYNTH := $(wildcard tools/synth_$(LEVEL).tcl)
LEVEL_SETTINGS := $(wildcard flow/settings_$(LEVEL).tcl)

# Kit and flow locations, where the environment does not give them
export PDK_ROOT ?= /opt/pdk
export PDK ?= sky130A
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
STAMPS := $(BUILD)/stamps

.PHONY: sram-slew-check sram-slew-check-case own-checks doc-images
.PHONY: all test ci designs synth synth-ihp ihp-check equivalence equivalence-place equivalence-final equivalence-final-case early-synth early-synth-ihp early-place sim signoff validate clean FORCE

all: synth

# Source lists of each kit, without blank and comment lines
file_list = $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' -e '^[[:space:]]*//' $(1) 2>/dev/null)
RTL_SKY130 := $(call file_list,rtl/sky130.f)
RTL_IHP := $(call file_list,rtl/ihp.f)
CONSTRAINTS := $(wildcard constraints/*.sdc)

# Content stamps
# A stage declares INPUTS_<stage> and COMMAND_<stage> and depends on its stamp, which holds their sha256.
# The stamp is rewritten only when that content changes, so a stage is redone on new content, never on a date.
.SECONDEXPANSION:
$(STAMPS)/%.sha256: FORCE $$(INPUTS_$$*)
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	sha256sum $(INPUTS_$*) > $$new; \
	printf '%s\n' '$(subst ','"'"',$(COMMAND_$*))' | sha256sum | sed 's/-$$/command/' >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "make: inputs of $* changed"; fi

FORCE:

# Checks of every landing, which the layout stages extend
CI_TARGETS := test synth early-synth equivalence synth-ihp ihp-check early-synth-ihp \
	floorplan scan pdn place layout-check layout-check-case early-place equivalence-place

# Tool command lines, and the layout stages
include $(sort $(wildcard tools/*.mk))

# Design descriptions for sign-off
designs/$(TOP)_ihp.json: designs/$(TOP).json rtl/sky130.f rtl/ihp.f scripts/design_json.py
	python3 scripts/design_json.py

designs: designs/$(TOP)_ihp.json

# Synthesis, sky130
INPUTS_synth = rtl/sky130.f $(RTL_SKY130) $(CONSTRAINTS) tools/synth.tcl $(LEVEL_SYNTH)
COMMAND_synth = $(call synthesize,sky130,$(BUILD)/synth,$(FUNC_SDC),$(LEVEL_SYNTH))

synth: $(BUILD)/synth/$(TOP).v $(BUILD)/synth/$(TOP).sdc

$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth.sha256
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(COMMAND_synth)
	@cat $(@D)/cells.txt

# Inline the sourced files at every depth, so that the copy beside the netlist stands alone
$(BUILD)/synth/$(TOP).sdc: $(FUNC_SDC) $(CONSTRAINTS) $(BUILD)/synth/$(TOP).v
	awk 'function inline(file,  line, word) { \
	        while ((getline line < file) > 0) { split(line, word, " "); \
	            if (word[1] == "source" && word[2] ~ /^constraints\//) inline(word[2]); else print line } \
	        close(file) } \
	    BEGIN { inline(ARGV[1]); exit }' $< > $@

# Synthesis, IHP reference
INPUTS_synth_ihp = rtl/ihp.f $(RTL_IHP) $(CONSTRAINTS) tools/synth.tcl
COMMAND_synth_ihp = $(call synthesize,ihp,$(BUILD)/synth_ihp)

synth-ihp: $(BUILD)/synth_ihp/$(TOP).v

$(BUILD)/synth_ihp/$(TOP).v: $(STAMPS)/synth_ihp.sha256
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(COMMAND_synth_ihp)
	@cat $(@D)/cells.txt

# IHP reference checks: no sky130 cell, and slow-corner timing after synthesis
ihp-check: $(BUILD)/synth_ihp/$(TOP).v
	@echo "ihp-check: looking for sky130 cells in $<"
	@if grep -n 'sky130_' $<; then echo "ihp-check: FAIL, the IHP netlist holds sky130 cells"; exit 1; fi
	NETLIST=$< REPORTS=$(BUILD)/synth_ihp sta -no_init -exit scripts/ihp_timing.tcl 2>&1 | tee $(BUILD)/synth_ihp/timing.log
	@grep -q '^ihp-check: PASS' $(BUILD)/synth_ihp/timing.log

# Equivalence of the synthesized netlist and the RTL
INPUTS_equivalence = $(BUILD)/synth/$(TOP).v rtl/sky130.f $(RTL_SKY130) tools/equivalence_job.sh
COMMAND_equivalence = $(call equivalence,sky130,$(BUILD)/synth/$(TOP).v,$(BUILD)/synth/stages,$(BUILD)/equivalence)

equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence/passed: $(STAMPS)/equivalence.sha256
	$(COMMAND_equivalence)
	touch $@

# Constraints and limits on the synthesized netlists
# Equivalence of the placed netlist, scan included, and the RTL
INPUTS_equivalence_place = $(BUILD)/place/$(TOP).v rtl/sky130.f $(RTL_SKY130) tools/equivalence_job.sh
COMMAND_equivalence_place = $(call equivalence,sky130,$(BUILD)/place/$(TOP).v,$(BUILD)/synth/stages,$(BUILD)/equivalence_place)

equivalence-place: $(BUILD)/equivalence_place/passed

$(BUILD)/equivalence_place/passed: $(STAMPS)/equivalence_place.sha256
	$(COMMAND_equivalence_place)
	touch $@

# Equivalence of the final netlist, after the clock tree, repairs, routing and the ECO stage
INPUTS_equivalence_final = $(BUILD)/final/$(TOP).v rtl/sky130.f $(RTL_SKY130) tools/equivalence_job.sh
COMMAND_equivalence_final = $(call equivalence,sky130,$(BUILD)/final/$(TOP).v,$(BUILD)/synth/stages,$(BUILD)/equivalence_final)

equivalence-final: $(BUILD)/equivalence_final/passed

$(BUILD)/equivalence_final/passed: $(STAMPS)/equivalence_final.sha256
	$(COMMAND_equivalence_final)
	touch $@

# The same proof on a netlist with one gate changed, which must fail
equivalence-final-case: $(BUILD)/final/$(TOP).v tests/cases/netlist_swap_gate.py
	@mkdir -p $(CHECKS)
	python3 tests/cases/netlist_swap_gate.py $< $(CHECKS)/equivalence_case.v
	@if $(call equivalence,sky130,$(CHECKS)/equivalence_case.v,$(BUILD)/synth/stages,$(CHECKS)/equivalence_case); then \
	    echo "equivalence-final-case: the proof passed a changed netlist"; exit 1; \
	else \
	    echo "equivalence-final-case: the proof failed the changed netlist, as it must"; \
	fi

# Constraints and taps on the placed design
early-place: place
	$(call signoff_early,signoff/$(TOP).toml,$(BUILD)/place/$(TOP).def,$(BUILD)/signoff_early/place)

early-synth: $(BUILD)/synth/$(TOP).v
	$(call signoff_early,signoff/$(TOP).toml,$<,$(BUILD)/signoff_early/synth)

early-synth-ihp: $(BUILD)/synth_ihp/$(TOP).v
	$(call signoff_early,signoff/$(TOP)_ihp.toml,$<,$(BUILD)/signoff_early/synth_ihp)

# Every bench run in the simulator
BENCH_FIELD = python3 -c 'import json, sys; print("\n".join(json.load(open("designs/$(TOP).json"))["bench"][sys.argv[1]]))'

sim: designs
	@mkdir -p $(BUILD)/sim
	cat rtl/sky130.f > $(BUILD)/sim/files.f
	ls tb/models/*.v >> $(BUILD)/sim/files.f
	$(BENCH_FIELD) files >> $(BUILD)/sim/files.f
	$(BENCH_FIELD) plusargs > $(BUILD)/sim/runs.txt
	while read -r run; do echo "sim: $$run"; $(call simulate,$$run,$(BUILD)/sim/files.f) < /dev/null; done < $(BUILD)/sim/runs.txt

# Probe bench: the same runs with checks inside the design, then planted faults that must fail
.PHONY: probe-bench probe-bench-case
CI_TARGETS += probe-bench-case

PROBE_WORK := $(BUILD)/checks/probes
PROBE_FILES = tb/cre_model.sv tb/tb_mitosis_cre.sv tb/tb_mitosis_cre_probes.sv
PROBE_RUNS = python3 -c 'import tomllib; print("\n".join(tomllib.load(open("signoff/$(TOP).toml", "rb"))["extra_bench"][0]["plusargs"]))'

probe-bench:
	@mkdir -p $(PROBE_WORK)
	{ cat rtl/sky130.f; ls tb/models/*.v; printf '%s\n' $(PROBE_FILES); } > $(PROBE_WORK)/files.f
	$(PROBE_RUNS) > $(PROBE_WORK)/runs.txt
	while read -r run; do \
	    echo "probe-bench: $$run"; \
	    $(call check_sim_sky130,$(PROBE_WORK)/files.f,tb_mitosis_cre_probes) $$run +period_ns=12.5 < /dev/null || exit 1; \
	done < $(PROBE_WORK)/runs.txt

# Each case patches a copy of the RTL and names its run and the miss it must give
probe-bench-case:
	for patch in tests/cases/probe_*.patch; do \
	    name=$$(basename $$patch .patch); work=$(PROBE_WORK)/$$name; \
	    run=$$(sed -n 's/^Run: //p' $$patch); expect=$$(sed -n 's/^Expect: //p' $$patch); \
	    if [ -z "$$run" ] || [ -z "$$expect" ]; then echo "probe-bench-case: $$patch lacks Run or Expect"; exit 1; fi; \
	    rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/; \
	    patch -s -p0 -d $$work < $$patch || exit 1; \
	    { sed "s|^rtl/|$$work/rtl/|" rtl/sky130.f; ls tb/models/*.v; printf '%s\n' $(PROBE_FILES); } > $$work/files.f; \
	    echo "probe-bench-case: $$name, $$run"; \
	    if $(call check_sim_sky130,$$work/files.f,tb_mitosis_cre_probes) $$run +period_ns=12.5 \
	        > $$work/sim.log 2>&1 < /dev/null; then \
	        echo "probe-bench-case: $$name passed, so the probe bench missed its fault"; exit 1; \
	    elif ! grep -q "MISS .*$$expect" $$work/sim.log; then \
	        echo "probe-bench-case: $$name failed without the miss '$$expect' (see $$work/sim.log)"; exit 1; \
	    else \
	        echo "probe-bench-case: $$name failed with '$$expect', as it must"; \
	    fi; \
	done

# Project checks beside sign-off

CHECKS := $(BUILD)/checks
CI_TARGETS += scan-shift-check scan-shift-check-case xcheck xcheck-case compare-streams compare-streams-case

.PHONY: scan-shift-check scan-shift-check-case xcheck xcheck-case compare-streams compare-streams-case

# Netlist of the placed layout (SCAN_DIR=$(BUILD)/final for the final one) and the chain listing
SCAN_DIR ?= $(BUILD)/place
SCAN_NETLIST := $(SCAN_DIR)/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt

$(SCAN_NETLIST): $(SCAN_DIR)/$(TOP).odb scripts/export_netlist.tcl
	$(call write_layout_netlist,$<,$@)

# Shift every scan chain, then two damaged copies that must fail
scan-shift-check: $(SCAN_NETLIST) tb/tb_scan_shift.sv scripts/scan_shift_check.py
	python3 scripts/scan_shift_check.py --netlist $< --chains $(SCAN_CHAINS) --work $(CHECKS)/scan_shift \
	    -- $(call check_sim_sky130,$(CHECKS)/scan_shift/files.f,tb_scan_shift)

scan-shift-check-case: $(SCAN_NETLIST) tb/tb_scan_shift.sv scripts/scan_shift_check.py
	for damage in cut short; do \
	    python3 scripts/scan_shift_check.py --netlist $< --chains $(SCAN_CHAINS) --damage $$damage \
	        --work $(CHECKS)/scan_shift_$$damage \
	        -- $(call check_sim_sky130,$(CHECKS)/scan_shift_$$damage/files.f,tb_scan_shift) || exit 1; \
	done

# Control outputs known from the end of reset, on the RTL and the netlist, then a netlist that must fail
xcheck: $(BUILD)/synth/$(TOP).v tb/tb_xcheck.sv scripts/xcheck.py
	python3 scripts/xcheck.py --sources rtl/sky130.f --work $(CHECKS)/xcheck_rtl \
	    -- $(call check_sim_sky130,$(CHECKS)/xcheck_rtl/files.f,tb_xcheck)
	python3 scripts/xcheck.py --netlist $< --work $(CHECKS)/xcheck_netlist \
	    -- $(call check_sim_sky130,$(CHECKS)/xcheck_netlist/files.f,tb_xcheck)

xcheck-case: $(BUILD)/synth/$(TOP).v tb/tb_xcheck.sv scripts/xcheck.py
	python3 scripts/xcheck.py --netlist $< --damage cap_ready --work $(CHECKS)/xcheck_case \
	    -- $(call check_sim_sky130,$(CHECKS)/xcheck_case/files.f,tb_xcheck)

# Identical result streams from the sky130 and IHP netlists, then a changed stream that must fail
STREAM_NETLISTS := $(BUILD)/synth/$(TOP).v $(BUILD)/synth_ihp/$(TOP).v
compare_streams = python3 scripts/compare_streams.py --sky130 $(word 1,$(STREAM_NETLISTS)) \
	--ihp $(word 2,$(STREAM_NETLISTS)) --work $(1) \
	--sky130-command '$(call check_sim_sky130_bench,$(1)/sky130.f)' --ihp-command '$(call check_sim_ihp_bench,$(1)/ihp.f)'

compare-streams: $(STREAM_NETLISTS) tb/tb_result_monitor.sv scripts/compare_streams.py
	$(call compare_streams,$(CHECKS)/streams)

compare-streams-case: $(STREAM_NETLISTS) tb/tb_result_monitor.sv scripts/compare_streams.py
	$(call compare_streams,$(CHECKS)/streams_case) --runs '+test=random +seed=1' --damage

# Sign-off
test: designs
	$(SIGNOFF_TEST)

validate:
	$(SIGNOFF_VALIDATE)

# Supply feed points from the final layout
signoff/$(TOP)_power.toml: $(BUILD)/final/$(TOP).def scripts/power_sources.py
	python3 scripts/power_sources.py $< $@

# SRAM address pins held to the macros' 0.04 ns in the flow's own extraction, and the bad case that must fail
SRAM_SLEW_LIMIT := 0.04

sram-slew-check: $(BUILD)/final/$(TOP).gds
	python3 scripts/sram_slew_check.py $(BUILD)/final/sram_address_slew.rpt $(SRAM_SLEW_LIMIT)

sram-slew-check-case:
	@if python3 scripts/sram_slew_check.py tests/cases/sram_slew_bad.rpt $(SRAM_SLEW_LIMIT); then \
	    echo "sram-slew-check-case: the check passed a bad report"; exit 1; \
	else \
	    echo "sram-slew-check-case: the check failed the bad report, as it must"; \
	fi

# Hand-off constraints of each mode: setup at ss and hold at ff against sign-off, then bad copies that must fail
.PHONY: handoff-sdc-check handoff-sdc-check-case liberty-check liberty-check-case
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
HANDOFF_SDC_CHECK = LAYOUT_BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) \
	timeout 900 sta -no_init -threads 4 -exit scripts/handoff_sdc_check.tcl
HANDOFF_SDC_CASE := $(CHECKS)/handoff_sdc_case

handoff-sdc-check:
	for mode in func shift; do \
	    for corner in ss ff; do \
	        HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner CHECK_WORK=$(CHECKS)/handoff_sdc_$${mode}_$$corner \
	            SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(HANDOFF_SDC_CHECK) || exit 1; \
	    done; \
	done

# Each bad copy must fail on its own item, not on some other fault
handoff-sdc-check-case: tests/cases/handoff_sdc_bad.py
	rm -rf $(HANDOFF_SDC_CASE)
	python3 tests/cases/handoff_sdc_bad.py $(HANDOFF_DIR) $(SIGNOFF_REPORT) $(HANDOFF_SDC_CASE)
	@while read -r name mode corner sdc item report; do \
	    log=$(HANDOFF_SDC_CASE)/$$name.log; \
	    echo "handoff-sdc-check-case: $$name in $$mode at $$corner"; \
	    if HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$$sdc CHECK_WORK=$(HANDOFF_SDC_CASE)/$$name \
	        SIGNOFF_REPORT=$$report $(HANDOFF_SDC_CHECK) > $$log 2>&1; then \
	        echo "handoff-sdc-check-case: the check passed $$name"; exit 1; \
	    fi; \
	    grep -E "^handoff-sdc-check: $$item +FAIL" $$log \
	        || { echo "handoff-sdc-check-case: $$name failed, but not on $$item (see $$log)"; exit 1; }; \
	    echo "handoff-sdc-check-case: the check failed $$name on $$item, as it must"; \
	done < $(HANDOFF_SDC_CASE)/cases.txt

# Block timing models against flat timing at each corner, then a model with one wrong arc and a model that
# already carries the top's derate, which must both fail
LIBERTY_CHECK = python3 scripts/liberty_check.py --timeout 900 --handoff $(HANDOFF_DIR)
LIBERTY_CASE := $(CHECKS)/handoff_liberty_case

liberty-check:
	for corner in ss tt ff; do \
	    $(LIBERTY_CHECK) --corner $$corner --model $(HANDOFF_DIR)/$(TOP)_$$corner.lib \
	        --work $(CHECKS)/handoff_liberty_$$corner || exit 1; \
	done

liberty-check-case: tests/cases/liberty_wrong_arc.py tests/cases/liberty_derated_outputs.py
	@mkdir -p $(LIBERTY_CASE)
	python3 tests/cases/liberty_wrong_arc.py $(HANDOFF_DIR)/$(TOP)_ss.lib $(LIBERTY_CASE)/$(TOP)_ss.lib
	python3 tests/cases/liberty_derated_outputs.py $(HANDOFF_DIR)/$(TOP)_ss.lib $(LIBERTY_CASE)/$(TOP)_ss_derated.lib
	@if $(LIBERTY_CHECK) --corner ss --model $(LIBERTY_CASE)/$(TOP)_ss.lib --work $(LIBERTY_CASE)/ss; then \
	    echo "liberty-check-case: the check passed a model with a wrong arc"; exit 1; \
	else \
	    echo "liberty-check-case: the check failed the model with a wrong arc, as it must"; \
	fi
	@if $(LIBERTY_CHECK) --corner ss --model $(LIBERTY_CASE)/$(TOP)_ss_derated.lib --work $(LIBERTY_CASE)/ss_derated \
	    > $(LIBERTY_CASE)/ss_derated.log 2>&1; then \
	    echo "liberty-check-case: the check passed a model whose outputs carry the derate"; exit 1; \
	fi
	@grep -q 'output_max.*FAIL' $(LIBERTY_CASE)/ss_derated.log \
	    || { echo "liberty-check-case: the derated model failed, but not on its output arcs"; exit 1; }
	@echo "liberty-check-case: the check failed the model whose outputs carry the derate, as it must"

# Share of each unit's flops behind its clock gate, and the bad case that must fail
.PHONY: clock-gating-check clock-gating-check-case
CLOCK_GATING_CASE := $(CHECKS)/clock_gating_case.rpt

# A level that gates its memory clocks sets CLOCK_GATING_FLAGS=--memory-gates
CLOCK_GATING_FLAGS ?=

clock-gating-check: $(BUILD)/final/$(TOP).v scripts/clock_gating_check.py
	@mkdir -p $(CHECKS)
	python3 scripts/clock_gating_check.py $< $(CLOCK_GATING_FLAGS) --report $(CHECKS)/clock_gating.rpt

# The bad netlist must fail on both planted faults, not on some other fault
clock-gating-check-case: tests/cases/clock_gating_bad.v scripts/clock_gating_check.py
	@mkdir -p $(CHECKS)
	@rm -f $(CLOCK_GATING_CASE)
	@if python3 scripts/clock_gating_check.py $< --report $(CLOCK_GATING_CASE); then \
	    echo "clock-gating-check-case: the check passed a bad netlist"; exit 1; \
	elif ! grep -q '^fault: u_averager: share below' $(CLOCK_GATING_CASE) \
	    || ! grep -q '^fault: u_cordic: no clock gate' $(CLOCK_GATING_CASE); then \
	    echo "clock-gating-check-case: the check failed the bad netlist, but not on its planted faults"; exit 1; \
	else \
	    echo "clock-gating-check-case: the check failed the bad netlist, as it must"; \
	fi

# Hand-off abstract against its GDS and the final DEF, and a damaged copy that must fail
.PHONY: abstract-check abstract-check-case handoff-ihp handoff-ihp-case
ABSTRACT_CASE := $(CHECKS)/abstract_case
abstract_check = python3 scripts/abstract_check.py --lef $(1) --gds $(BUILD)/handoff/$(TOP).gds \
	--def $(BUILD)/final/$(TOP).def

# Fail unless every line of a list is found in a log: $(call expect_lines,LIST,LOG,TARGET)
expect_lines = while IFS= read -r line; do \
	    grep -qF -- "$$line" $(2) || { echo "$(3): '$$line' is missing from $(2)"; exit 1; }; \
	done < $(1)

abstract-check: scripts/abstract_check.py
	@mkdir -p $(CHECKS)/abstract
	$(call abstract_check,$(BUILD)/handoff/$(TOP).lef) 2>&1 | tee $(CHECKS)/abstract/abstract_check.log

$(ABSTRACT_CASE)/$(TOP).lef: $(BUILD)/handoff/$(TOP).lef tests/cases/abstract_bad_lef.py
	@mkdir -p $(@D)
	python3 tests/cases/abstract_bad_lef.py $< $(@D)

# The damaged copy must fail on its moved pin and its missing obstruction layer, not only on other faults
abstract-check-case: $(ABSTRACT_CASE)/$(TOP).lef scripts/abstract_check.py
	@if $(call abstract_check,$<) > $(ABSTRACT_CASE)/abstract_check.log 2>&1; then \
	    echo "abstract-check-case: the check passed a bad abstract"; exit 1; \
	fi
	@grep -e 'mismatch' -e 'FAIL' $(ABSTRACT_CASE)/abstract_check.log
	@$(call expect_lines,$(ABSTRACT_CASE)/check_expected.txt,$(ABSTRACT_CASE)/abstract_check.log,abstract-check-case)
	@echo "abstract-check-case: the check failed the bad abstract, as it must"

# Hand-off abstract of a grade against the release it must replace, and a damaged copy that must fail
.PHONY: abstract-compare abstract-compare-case
ABSTRACT_REFERENCE ?=
ABSTRACT_COMPARE_CASE := $(CHECKS)/abstract_compare_case
abstract_compare = python3 scripts/abstract_compare.py --lef $(1) --reference $(2)

# Give the reference on the command line, for example ABSTRACT_REFERENCE=build/eco/handoff/mitosis_cre.lef
abstract-compare: scripts/abstract_compare.py
	@[ -n "$(ABSTRACT_REFERENCE)" ] || { echo "abstract-compare: FAIL, ABSTRACT_REFERENCE names no reference abstract"; exit 1; }
	@[ -f "$(ABSTRACT_REFERENCE)" ] || { echo "abstract-compare: FAIL, no reference abstract at $(ABSTRACT_REFERENCE)"; exit 1; }
	@mkdir -p $(CHECKS)/abstract_compare
	$(call abstract_compare,$(BUILD)/handoff/$(TOP).lef,$(ABSTRACT_REFERENCE)) --report $(CHECKS)/abstract_compare/abstract_compare.rpt

$(ABSTRACT_COMPARE_CASE)/$(TOP).lef: $(BUILD)/handoff/$(TOP).lef tests/cases/abstract_pin_moved.py
	@mkdir -p $(@D)
	python3 tests/cases/abstract_pin_moved.py $< $(@D)

# The damaged copy must end in a difference, not a read error, with its two faults and no other
abstract-compare-case: $(ABSTRACT_COMPARE_CASE)/$(TOP).lef scripts/abstract_compare.py
	@status=0; $(call abstract_compare,$<,$(BUILD)/handoff/$(TOP).lef) > $(ABSTRACT_COMPARE_CASE)/abstract_compare.log 2>&1 \
	    || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "abstract-compare-case: the check ended with status $$status on a bad abstract, not 1"; exit 1; \
	fi
	@grep 'FAIL' $(ABSTRACT_COMPARE_CASE)/abstract_compare.log
	@$(call expect_lines,$(ABSTRACT_COMPARE_CASE)/compare_expected.txt,$(ABSTRACT_COMPARE_CASE)/abstract_compare.log,abstract-compare-case)
	@echo "abstract-compare-case: the check failed the bad abstract, as it must"

# IHP reference views beside the hand-off: netlist, timing at slow_1p08V_125C and the result streams
STREAMS_REPORT := $(CHECKS)/streams.rpt
IHP_TIMING_REPORT := $(BUILD)/synth_ihp/timing_slow.rpt
IHP_TIMING_SECTIONS := Clocks;Setup summary;Endpoint summary;Worst setup paths;Worst setup endpoints

# Keep the comparison's printed report outside its work folder, which the comparison empties first
$(STREAMS_REPORT): STREAM_NETLISTS = $(BUILD)/final/$(TOP).v $(BUILD)/synth_ihp/$(TOP).v
$(STREAMS_REPORT): $(BUILD)/final/$(TOP).v $(BUILD)/synth_ihp/$(TOP).v tb/tb_result_monitor.sv scripts/compare_streams.py
	@mkdir -p $(@D)
	{ echo "Result streams of the final sky130 netlist and the IHP reference netlist"; \
	  sha256sum $(STREAM_NETLISTS); \
	  $(call compare_streams,$(CHECKS)/streams); } 2>&1 | tee $@

# Sections and verdicts of the IHP reports: $(call ihp_reports_check,TIMING_REPORT,STREAMS_REPORT)
ihp_reports_check = echo "handoff-ihp: checking $(1) and $(2)"; \
	sections='$(IHP_TIMING_SECTIONS)'; IFS=';'; for section in $$sections; do \
	    grep -qx "$$section" $(1) || { echo "handoff-ihp: FAIL, no section '$$section' in $(1)"; exit 1; }; \
	done; \
	grep -qE '^clk +12\.50 ' $(1) || { echo "handoff-ihp: FAIL, clk is not timed at 12.5 ns"; exit 1; }; \
	grep -q 'slack (MET)' $(1) || { echo "handoff-ihp: FAIL, no path in $(1)"; exit 1; }; \
	{ grep -q 'transfers identical, cycle for cycle' $(2) && grep -qx 'compare_streams: PASS' $(2); } \
	    || { echo "handoff-ihp: FAIL, $(2) lacks identical streams or its PASS"; exit 1; }

handoff-ihp: ihp-check $(STREAMS_REPORT)
	@$(call ihp_reports_check,$(IHP_TIMING_REPORT),$(STREAMS_REPORT))
	@mkdir -p $(BUILD)/handoff
	cp $(BUILD)/synth_ihp/$(TOP).v $(BUILD)/handoff/$(TOP)_ihp.v
	cp $(IHP_TIMING_REPORT) $(BUILD)/handoff/$(TOP)_ihp_timing_slow.rpt
	cp $(STREAMS_REPORT) $(BUILD)/handoff/$(TOP)_result_streams.rpt
	@echo "handoff-ihp: IHP netlist, timing and result streams copied into $(BUILD)/handoff"

# Each damaged copy of the IHP reports must fail the same checks
IHP_CASE := $(CHECKS)/handoff_ihp_case

handoff-ihp-case: ihp-check $(STREAMS_REPORT) tests/cases/ihp_reports_damage.py
	@mkdir -p $(IHP_CASE)
	python3 tests/cases/ihp_reports_damage.py $(IHP_TIMING_REPORT) $(STREAMS_REPORT) $(IHP_CASE)
	@for damage in no_endpoint_summary failed_slack streams_differ; do \
	    timing=$(IHP_CASE)/$$damage.timing.rpt; streams=$(IHP_CASE)/$$damage.streams.rpt; \
	    if ( $(call ihp_reports_check,$$timing,$$streams) ) > $(IHP_CASE)/$$damage.log 2>&1; then \
	        echo "handoff-ihp-case: the check passed the damaged reports ($$damage)"; exit 1; \
	    fi; \
	    echo "handoff-ihp-case: $$damage failed as it must: $$(grep FAIL $(IHP_CASE)/$$damage.log)"; \
	done

# Project checks on the final layout, after the sign-off command
OWN_CHECKS := equivalence-final equivalence-final-case layout-check clock-report sram-slew-check sram-slew-check-case ihp-check xcheck xcheck-case \
	compare-streams-case clock-gating-check clock-gating-check-case abstract-check abstract-check-case \
	abstract-read abstract-read-case handoff-sdc-check handoff-sdc-check-case liberty-check liberty-check-case \
	liberty-synth liberty-synth-case worst-paths handoff-ihp-case

own-checks: $(BUILD)/final/$(TOP).v
	scripts/ci_steps.sh $(OWN_CHECKS)
	$(MAKE) scan-shift-check scan-shift-check-case SCAN_DIR=$(BUILD)/final
	$(MAKE) handoff-ihp

# Releases 1.0 and 1.1 byte for byte: their synthesized, final and IHP netlists and final DEFs against the build
# in which release run s17 found their DEFs unchanged (runs/release_1_2.sha256, written by sha256sum in build/),
# then a copy of the list with one digest changed, which must fail
.PHONY: release-identity release-identity-case
RELEASE_IDENTITY := runs/release_1_2.sha256

release-identity:
	cd $(BUILD) && sha256sum --strict -c $(abspath $(RELEASE_IDENTITY))

release-identity-case:
	mkdir -p $(CHECKS)
	sed '1s/^./0/; 1s/^00/11/' $(RELEASE_IDENTITY) > $(CHECKS)/release_identity_bad.sha256
	@if cd $(BUILD) && sha256sum --strict -c $(abspath $(CHECKS)/release_identity_bad.sha256); then \
	    echo "release-identity-case: the check passed a changed digest"; exit 1; \
	else \
	    echo "release-identity-case: the check failed the changed digest, as it must"; \
	fi

# Every level from the sources: layout, views, sign-off of both kits, then the project's checks
# Three chains run side by side, each flow at its pinned thread count: the 1.0 level as released and the 1.1 level
# on its database; the 100 MHz grade's base with its spares and the CLEAR change made on it with spares alone;
# revision B at 100 and 80 MHz. The source copies and IHP references that two chains read are made first, in one
# make, and the checks that compare two chains' layouts run after every chain has ended.
.PHONY: signoff-release-1-0 signoff-ihp-release-1-0
signoff-release-1-0: designs final handoff signoff/$(TOP)_power.toml
	$(SIGNOFF_FULL)

signoff-ihp-release-1-0: $(BUILD)/synth_ihp/$(TOP).def
	status=0; \
	$(SIGNOFF_IHP) || status=1; \
	$(SIGNOFF_IHP_EARLY) || status=1; \
	exit $$status

SIGNOFF_CHAIN_RELEASE = signoff-release-1-0 signoff-ihp-release-1-0 own-checks eco-signoff eco-checks \
	release-identity release-identity-case
SIGNOFF_CHAIN_GRADE = g100-signoff g100-checks power-base-cases power-breakdown g100-ihp-checks meco-signoff meco-checks \
	meco-ihp-checks
SIGNOFF_CHAIN_REVISION_B = lp-signoff lp-signoff-80 lp-checks lp-ihp-checks
SIGNOFF_AFTER_CHAINS = lp-cross-checks

# The chains share two slots for whole sign-offs (scripts/signoff_slot.sh), because four at once ran the
# machine out of memory; every other step of a chain runs as soon as its chain reaches it.
SIGNOFF_SLOTS ?= 2
signoff:
	$(MAKE) --no-print-directory designs eco-sources g100-sources meco-sources lp-sources eco-ihp g100-ihp meco-ihp \
	    lp-ihp
	rm -rf $(BUILD)/signoff_slots
	status=0; \
	SIGNOFF_SLOT=$(CURDIR)/scripts/signoff_slot.sh SIGNOFF_SLOTS=$(SIGNOFF_SLOTS) \
	SIGNOFF_SLOT_DIR=$(CURDIR)/$(BUILD)/signoff_slots \
	CI_LOG_DIR=$(BUILD)/signoff_chains scripts/ci_chains.sh "release:$(SIGNOFF_CHAIN_RELEASE)" \
	    "grade:$(SIGNOFF_CHAIN_GRADE)" "revision_b:$(SIGNOFF_CHAIN_REVISION_B)" || status=1; \
	scripts/ci_steps.sh $(SIGNOFF_AFTER_CHAINS) || status=1; \
	exit $$status

# Chains of the integration checks, side by side: 1.0 and 1.1, the grade's base and its change, revision B, and
# one for each of the sign-off's bench and mutant checks of the three changes, which take the longest. The source
# copies are made first, in one make, because two chains read the 1.1 copy.
CI_BENCH_TARGETS = $(filter eco-test meco-test lp-test,$(CI_TARGETS))
CI_LP_TARGETS = $(filter-out $(CI_BENCH_TARGETS),$(filter lp-%,$(CI_TARGETS)))
CI_GRADE_TARGETS = $(filter-out $(CI_BENCH_TARGETS),$(filter g100-% meco-% spare-%,$(CI_TARGETS)))
CI_RELEASE_TARGETS = $(filter-out $(CI_BENCH_TARGETS) $(CI_LP_TARGETS) $(CI_GRADE_TARGETS),$(CI_TARGETS))

ci:
	$(MAKE) --no-print-directory designs eco-sources g100-sources meco-sources lp-sources
	scripts/ci_chains.sh "release:$(CI_RELEASE_TARGETS)" "grade:$(CI_GRADE_TARGETS)" "revision_b:$(CI_LP_TARGETS)" \
	    $(foreach target,$(CI_BENCH_TARGETS),"$(target):$(target)")

clean:
	rm -rf $(BUILD)/*

# Release 1.1: the FIRST_ERROR change on the 1.0 layout
# The patches in eco/ apply to a copy of the frozen sources, whose build folder is a link to $(ECO). Each rule
# of the copy then builds and checks the 1.1 level there, while the 1.0 build and sources stay as they are.
ECO := $(BUILD)/eco
ECO_SOURCES := $(ECO)/src
# The 1.1 patches, named one by one, so that no other patch can reach the 1.1 copy
ECO_PATCHES := eco/first_error_checks.patch eco/first_error_rtl.patch eco/first_error_tb.patch
ECO_COPIED := rtl tb constraints scripts flow tools tests designs signoff
# The supply feed points are left out of the inputs, because their rule reads the 1.0 layout
INPUTS_eco_sources = Makefile $(ECO_PATCHES) \
	$(filter-out signoff/$(TOP)_power.toml,$(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))
COMMAND_eco_sources = cp -r Makefile $(ECO_COPIED) $(ECO_SOURCES)/

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SOURCES)/patched

$(ECO_SOURCES)/patched: $(STAMPS)/eco_sources.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	$(COMMAND_eco_sources)
	ln -s .. $(ECO_SOURCES)/build
	rm $(ECO_LAYOUT_STAGES:%=$(ECO_SOURCES)/flow/%.tcl)
	for patch in $(ECO_PATCHES); do \
	    echo "eco-sources: applying $$patch"; \
	    patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# Run targets of the copy, with the 1.1 layout files taken as they are, never rebuilt from the netlist
# The copy holds no layout stage script, so a rule that would rebuild the 1.0 flow over the 1.1 layout
# stops at a missing input. make passes no -o to a make that a recipe starts, so each target gets its own.
ECO_LAYOUT_STAGES := floorplan scan_insert scan_stitch pdn place cts groute route eco
ECO_LAYOUT_FILES := final/$(TOP).odb final/$(TOP).def final/$(TOP).v final/$(TOP).gds place/$(TOP).odb groute/$(TOP).odb
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SOURCES) $(ECO_LAYOUT_FILES:%=-o build/%) \
	SCAN_DIR=build/final SCAN_CHAINS=build/final/scan_chains.txt

eco-synth: eco-sources
	$(ECO_MAKE) synth

# Mutants of the FIRST_ERROR change, each on a fresh copy of the 1.1 RTL
# Each named run must first pass on the unchanged copy, because a run that fails anyway shows nothing. A mutant
# counts as caught only when its run ends in BENCH FAIL with the miss that the patch names.
.PHONY: eco-mutants
ECO_MUTANTS := $(sort $(wildcard tests/cases/first_error_mutant_*.patch))
ECO_MUTANT_WORK := $(ECO)/mutants
ECO_DESIGN_FIELD = python3 -c 'import json, sys; d = json.load(open("designs/$(TOP)_eco.json")); \
	print("\n".join(d["bench"]["files"] if sys.argv[1] == "bench" else d["files"]))'

# File list of the 1.1 bench on an RTL folder: $(call eco_files,RTL_DIR,FILE_LIST)
eco_files = { $(ECO_DESIGN_FIELD) rtl | sed "s|^$(ECO_SOURCES)/rtl/|$(1)/|"; ls $(ECO_SOURCES)/tb/models/*.v; \
	$(ECO_DESIGN_FIELD) bench; } > $(2)

eco-mutants: eco-sources
	@test -n "$(ECO_MUTANTS)" || { echo "eco-mutants: no mutant in tests/cases"; exit 1; }
	rm -rf $(ECO_MUTANT_WORK)
	mkdir -p $(ECO_MUTANT_WORK)/unchanged
	$(call eco_files,$(ECO_SOURCES)/rtl,$(ECO_MUTANT_WORK)/unchanged/files.f)
	sed -n 's/^Run: //p' $(ECO_MUTANTS) | sort -u > $(ECO_MUTANT_WORK)/runs.txt
	while read -r run; do \
	    log=$(ECO_MUTANT_WORK)/unchanged/$$(echo "$$run" | tr -c 'a-z0-9\n' '_').log; \
	    echo "eco-mutants: $$run on the unchanged RTL"; \
	    if ! timeout 600 $(call simulate,$$run,$(ECO_MUTANT_WORK)/unchanged/files.f) > $$log 2>&1 < /dev/null \
	        || ! grep -qx 'BENCH PASS' $$log; then \
	        echo "eco-mutants: $$run fails without a mutant (see $$log), so it can judge none"; exit 1; \
	    fi; \
	done < $(ECO_MUTANT_WORK)/runs.txt
	status=0; \
	for patch in $(ECO_MUTANTS); do \
	    name=$$(basename $$patch .patch); work=$(ECO_MUTANT_WORK)/$$name; \
	    run=$$(sed -n 's/^Run: //p' $$patch); expect=$$(sed -n 's/^Expect: //p' $$patch); \
	    if [ -z "$$run" ] || [ -z "$$expect" ]; then echo "eco-mutants: $$patch lacks Run or Expect"; exit 1; fi; \
	    mkdir -p $$work; cp -r $(ECO_SOURCES)/rtl $$work/; \
	    patch -s -p0 -d $$work < $$patch || exit 1; \
	    $(call eco_files,$$work/rtl,$$work/files.f); \
	    echo "eco-mutants: $$name, $$run"; \
	    if timeout 600 $(call simulate,$$run,$$work/files.f) > $$work/sim.log 2>&1 < /dev/null; then \
	        echo "eco-mutants: $$name survived $$run"; status=1; \
	    elif ! grep -q '^BENCH FAIL' $$work/sim.log; then \
	        echo "eco-mutants: $$name ended without a bench verdict (see $$work/sim.log)"; status=1; \
	    elif ! grep -q "MISS .*$$expect" $$work/sim.log; then \
	        echo "eco-mutants: $$name failed without the miss '$$expect' (see $$work/sim.log)"; status=1; \
	    else \
	        echo "eco-mutants: $$name caught with '$$expect'"; \
	    fi; \
	done; \
	exit $$status

# The change as a scripted stage on the 1.0 database, then the stream of its GDS in the copy
.PHONY: eco-layout
INPUTS_eco_layout = $(BUILD)/final/$(TOP).odb $(BUILD)/final/ss.spef $(BUILD)/final/ff.spef $(BUILD)/place/scan_chains.txt \
	$(CONSTRAINTS) flow/first_error.tcl $(LAYOUT_SETTINGS)
COMMAND_eco_layout = $(LAYPNR) -log $(ECO)/final/first_error.log flow/first_error.tcl

eco-layout: $(ECO)/final/$(TOP).gds

$(ECO)/final/$(TOP).odb: $(STAMPS)/eco_layout.sha256
	$(call run_layout_stage,eco_layout)

$(ECO)/final/$(TOP).gds: $(ECO)/final/$(TOP).odb eco-sources
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -o build/final/$(TOP).odb build/final/$(TOP).gds

# The change leaves the placed database as it was, so the floorplan check reads the changed layout in its place
$(ECO)/place/$(TOP).odb: $(ECO)/final/$(TOP).odb
	mkdir -p $(@D)
	ln -sfn ../final/$(TOP).odb $@

# Checks of the 1.1 sources on every landing: synthesis, its proof, the IHP reference, the bench and early sign-off
.PHONY: eco-equivalence eco-ihp eco-test eco-early-synth eco-early-synth-ihp eco-handoff eco-signoff eco-checks
CI_TARGETS += eco-synth eco-equivalence eco-ihp eco-test eco-early-synth eco-early-synth-ihp eco-mutants

eco-equivalence: eco-sources
	$(ECO_MAKE) equivalence

eco-ihp: eco-sources
	$(ECO_MAKE) synth-ihp ihp-check

eco-test: eco-sources
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out $(ECO)/signoff/test

eco-early-synth: eco-synth
	signoff run signoff/$(TOP)_eco.toml --early $(ECO)/synth/$(TOP).v -j 8 --out $(ECO)/signoff/early_synth

eco-early-synth-ihp: eco-ihp
	signoff run signoff/$(TOP)_ihp_eco.toml --early $(ECO)/synth_ihp/$(TOP).v -j 8 --out $(ECO)/signoff/$(TOP)_ihp.early

# Hand-off views, sign-off and project checks of the 1.1 level
# Sign-off writes where the copy's checks look for the 1.0 report, so they compare against the 1.1 figures.
SIGNOFF_ECO = $(SIGNOFF_SLOT) signoff run signoff/$(TOP)_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO)/signoff/$(TOP)
SIGNOFF_IHP_ECO = signoff run signoff/$(TOP)_ihp_eco.toml --only function,logic -j 8 --out $(ECO)/signoff/$(TOP)_ihp

eco-handoff: eco-layout
	$(ECO_MAKE) $(SRAM_LEFS) handoff

# The IHP reference's netlist checks read its netlist through an unplaced DEF, as at 1.0
$(ECO)/synth_ihp/$(TOP).def: eco-ihp
	$(ECO_MAKE) build/synth_ihp/$(TOP).def

eco-signoff: eco-synth eco-handoff $(ECO)/synth_ihp/$(TOP).def
	status=0; \
	$(SIGNOFF_ECO) || status=1; \
	$(SIGNOFF_IHP_ECO) || status=1; \
	$(MAKE) eco-early-synth-ihp || status=1; \
	exit $$status

# Picture of the change's region for the run record, with the new cells and wires highlighted
.PHONY: eco-picture
eco-picture: eco-layout
	PICTURE_DEF=$(ECO)/final/$(TOP).def PICTURE_PNG=doc/images/$(TOP)_eco_change.png \
	    $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/eco_picture.tcl

# The project's checks of the 1.1 level: those of 1.0, then the scan flush and the IHP hand-off
ECO_CHECKS = $(OWN_CHECKS) scan-shift-check scan-shift-check-case handoff-ihp

eco-checks: eco-layout $(ECO)/place/$(TOP).odb
	$(ECO_MAKE) $(SRAM_LEFS)
	status=0; failed=""; \
	for target in $(ECO_CHECKS); do \
	    echo "eco-checks: make $$target"; \
	    $(ECO_MAKE) $$target || { status=1; failed="$$failed $$target"; echo "eco-checks: $$target FAILED"; }; \
	done; \
	[ -z "$$failed" ] || echo "eco-checks: failed:$$failed"; \
	exit $$status

# The 100 MHz grade: the 1.1 sources with the grade's capture-port change, implemented from synthesis at 10 ns
# The RTL and bench patches of 1.1 and the grade's own RTL patch (grade/, where the 1.1 copy never looks) apply to
# a copy of the sources whose build folder is a link to $(G100). Each rule of the copy then runs at the grade's
# level, with its constraints and settings, from synthesis to GDS, and builds the grade's own IHP reference.
G100 := $(BUILD)/g100
G100_LEVEL := $(TOP)_100
G100_SOURCES := $(G100)/src
G100_PATCHES := eco/first_error_rtl.patch eco/first_error_tb.patch grade/capture_port_rtl.patch
INPUTS_g100_sources = Makefile $(G100_PATCHES) \
	$(filter-out signoff/$(TOP)_power.toml,$(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))
COMMAND_g100_sources = cp -r Makefile $(ECO_COPIED) $(G100_SOURCES)/

.PHONY: g100-sources g100-synth g100-equivalence g100-place g100-layout-check g100-early-synth g100-early-place \
	g100-equivalence-place g100-layout g100-handoff g100-signoff g100-checks g100-floorplan-case g100-abstract-compare
g100-sources: $(G100_SOURCES)/patched

$(G100_SOURCES)/patched: $(STAMPS)/g100_sources.sha256
	rm -rf $(G100_SOURCES)
	mkdir -p $(G100_SOURCES)
	$(COMMAND_g100_sources)
	ln -s .. $(G100_SOURCES)/build
	for patch in $(G100_PATCHES); do \
	    echo "g100-sources: applying $$patch"; \
	    patch -p1 -s -d $(G100_SOURCES) < $$patch || exit 1; \
	done
	touch $@

G100_MAKE = $(MAKE) --no-print-directory -C $(G100_SOURCES) LEVEL=$(G100_LEVEL)

# The grade's IHP reference, synthesized from the grade's RTL at 12.5 ns in its own folder
.PHONY: g100-ihp
g100-ihp: g100-sources
	$(G100_MAKE) synth-ihp ihp-check

g100-synth: g100-sources
	$(G100_MAKE) synth

g100-equivalence: g100-synth
	$(G100_MAKE) equivalence

g100-place: g100-synth
	$(G100_MAKE) place

g100-layout-check: g100-place
	$(G100_MAKE) layout-check

g100-equivalence-place: g100-place
	$(G100_MAKE) equivalence-place

g100-early-synth: g100-synth
	signoff run signoff/$(G100_LEVEL).toml --early $(G100)/synth/$(TOP).v -j 8 --out $(G100)/signoff_early/synth

g100-early-place: g100-place
	$(G100_MAKE) build/place/$(TOP).def
	signoff run signoff/$(G100_LEVEL).toml --early $(G100)/place/$(TOP).def -j 8 --out $(G100)/signoff_early/place

g100-layout: g100-sources
	$(G100_MAKE) layout

g100-handoff: g100-layout
	$(G100_MAKE) handoff

CI_TARGETS += g100-synth g100-equivalence g100-early-synth g100-place g100-layout-check g100-floorplan-case \
	g100-early-place g100-equivalence-place

# Rules of the grade's change: its ingress proof, its mutants and its IHP reference
include $(sort $(wildcard grade/*.mk))

# Rules of release 1.4: the CLEAR change on the grade's base with spares
include $(sort $(wildcard meco/*.mk))

# Rules of release 1.5: revision B of the grade, with gated SRAM clocks
include $(sort $(wildcard lp/*.mk))

# Sign-off of the grade writes where the copy's checks look for the sign-off report
SIGNOFF_G100 = $(SIGNOFF_SLOT) signoff run signoff/$(G100_LEVEL).toml -j 8 $(SIGNOFF_FLAGS) --out $(G100)/signoff/$(TOP)

g100-signoff: g100-synth g100-handoff
	$(SIGNOFF_G100)

# The grade's abstract against the 1.1 abstract, so that a top can swap one for the other
# It reads both views as built, so that it never starts a rebuild of either level.
g100-abstract-compare: $(G100)/handoff/$(TOP).lef $(ECO)/handoff/$(TOP).lef
	$(G100_MAKE) abstract-compare abstract-compare-case ABSTRACT_REFERENCE=build/../eco/handoff/$(TOP).lef

# Every capture-port path at ss and ff, on the routed layout and again after the ECO stage
.PHONY: g100-capture-paths
g100-capture-paths: g100-layout
	$(G100_MAKE) capture-paths CAPTURE_PATHS_STAGE=route
	$(G100_MAKE) capture-paths CAPTURE_PATHS_STAGE=final

# The grade's floorplan check on a copy of its placed layout with one south-row macro moved, which must fail
g100-floorplan-case: g100-place
	$(G100_MAKE) floorplan-move-case

# The project's checks of the grade: those of 1.0, the scan flush, the IHP hand-off against its own reference and
# the 1.1 reference, the abstract comparison and the capture-port paths. The hand-off constraints are first
# written again on the sign-off's reference registers, because the hand-off session chose another one on the
# grade, and the capture-port budgets depend on the choice.
G100_CHECKS = handoff-references $(OWN_CHECKS) handoff-ihp floorplan-move-case

g100-checks: g100-handoff g100-ihp
	status=0; failed=""; \
	for target in $(G100_CHECKS); do \
	    echo "g100-checks: make $$target"; \
	    $(G100_MAKE) $$target || { status=1; failed="$$failed $$target"; echo "g100-checks: $$target FAILED"; }; \
	done; \
	echo "g100-checks: make scan-shift-check scan-shift-check-case on the final netlist"; \
	$(G100_MAKE) scan-shift-check scan-shift-check-case SCAN_DIR=build/final \
	    || { status=1; failed="$$failed scan-shift-check"; }; \
	$(MAKE) g100-abstract-compare || { status=1; failed="$$failed g100-abstract-compare"; }; \
	$(MAKE) g100-streams-release-1-1 || { status=1; failed="$$failed g100-streams-release-1-1"; }; \
	$(MAKE) g100-capture-paths || { status=1; failed="$$failed g100-capture-paths"; }; \
	[ -z "$$failed" ] || echo "g100-checks: failed:$$failed"; \
	exit $$status

# Pictures of the README and the run records, from the final and global-route layouts
doc-images: layout-pictures
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=doc/images/$(TOP)_final.png PICTURE_RESOLUTION=4.0 \
	    $(PICTURE) scripts/layout_picture.tcl
	cp $(BUILD)/groute/congestion.png doc/images/congestion_groute.png

# Pictures of the grade's final layout and global-route congestion for its run records
.PHONY: g100-doc-images
g100-doc-images:
	$(G100_MAKE) build/groute/$(TOP).odb
	PICTURE_DEF=$(G100)/final/$(TOP).def PICTURE_PNG=doc/images/$(TOP)_100_final.png PICTURE_RESOLUTION=4.0 \
	    $(PICTURE) scripts/layout_picture.tcl
	cp $(G100)/groute/congestion.png doc/images/congestion_groute_100.png
