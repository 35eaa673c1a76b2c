# Release 1.5: revision B of the 100 MHz grade, with a clock gate on every SRAM port

# The grade's patches, the CLEAR change, the gating patch and the mend of the stop and the held ring response, with
# its bench patch, apply to a copy of the sources whose build folder is a link to $(LP). Each rule of the copy then
# runs at the grade's level, with its constraints, settings, pins and macro positions, from synthesis to GDS. No
# other copy names the last three patches.
LP := $(BUILD)/lp
LP_LEVEL := $(TOP)_100_lp
LP_80_LEVEL := $(TOP)_lp
LP_SOURCES := $(LP)/src
LP_PATCHES := $(MECO_PATCHES) lp/memory_clock_gating_rtl.patch lp/stop_and_held_response_rtl.patch \
	lp/stop_and_held_response_tb.patch
INPUTS_lp_sources = Makefile $(LP_PATCHES) \
	$(filter-out signoff/$(TOP)_power.toml,$(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))
COMMAND_lp_sources = cp -r Makefile $(ECO_COPIED) $(LP_SOURCES)/

.PHONY: lp-sources lp-synth lp-equivalence lp-early-synth lp-ihp lp-early-synth-ihp lp-place lp-layout-check \
	lp-floorplan-case lp-early-place lp-equivalence-place lp-layout lp-handoff lp-test
lp-sources: $(LP_SOURCES)/patched

$(LP_SOURCES)/patched: $(STAMPS)/lp_sources.sha256
	rm -rf $(LP_SOURCES)
	mkdir -p $(LP_SOURCES)
	$(COMMAND_lp_sources)
	ln -s .. $(LP_SOURCES)/build
	for patch in $(LP_PATCHES); do \
	    echo "lp-sources: applying $$patch"; \
	    patch -p1 -s -d $(LP_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# The layout reads the grade's settings through revision B's own file, which adds the output hold step
# Both files are named as stage inputs, so that a change of the grade's settings redoes revision B's stages too.
LP_MAKE = $(MAKE) --no-print-directory -C $(LP_SOURCES) LEVEL=$(G100_LEVEL) CLOCK_GATING_FLAGS=--memory-gates \
	LEVEL_SETTINGS=flow/settings_$(LP_LEVEL).tcl \
	LAYOUT_SETTINGS="flow/settings.tcl flow/settings_$(G100_LEVEL).tcl flow/settings_$(LP_LEVEL).tcl"


# Synthesis for both kits, with proofs and early checks
lp-synth: lp-sources
	$(LP_MAKE) synth

lp-equivalence: lp-synth
	$(LP_MAKE) equivalence

lp-early-synth: lp-synth
	signoff run signoff/$(LP_LEVEL).toml --early $(LP)/synth/$(TOP).v -j 4 --out $(LP)/signoff_early/synth

lp-ihp: lp-sources
	$(LP_MAKE) synth-ihp ihp-check

lp-early-synth-ihp: lp-ihp
	signoff run signoff/$(LP_LEVEL)_ihp.toml --early $(LP)/synth_ihp/$(TOP).v -j 4 --out $(LP)/signoff/$(TOP)_ihp.early

# Clock gating of the synthesized netlist, with every macro port and read data flop behind its own gate, and a
# copy with three memory faults planted in the 256x32 wrappers, which must fail on each
.PHONY: lp-clock-gating lp-clock-gating-case
LP_CLOCK_GATING_CASE := $(LP)/checks/clock_gating_memory_case

lp-clock-gating: lp-synth
	@mkdir -p $(LP)/checks
	python3 scripts/clock_gating_check.py $(LP)/synth/$(TOP).v --memory-gates --report $(LP)/checks/clock_gating_synth.rpt

lp-clock-gating-case: lp-synth tests/cases/clock_gating_memory_faults.py scripts/clock_gating_check.py
	@mkdir -p $(LP_CLOCK_GATING_CASE)
	python3 tests/cases/clock_gating_memory_faults.py $(LP)/synth/$(TOP).v $(LP_CLOCK_GATING_CASE)/$(TOP).v 256x32
	@if python3 scripts/clock_gating_check.py $(LP_CLOCK_GATING_CASE)/$(TOP).v --memory-gates \
	    --report $(LP_CLOCK_GATING_CASE)/clock_gating.rpt > $(LP_CLOCK_GATING_CASE)/check.log 2>&1; then \
	    echo "lp-clock-gating-case: the check passed a netlist with memory gating faults"; exit 1; \
	fi
	@for text in 'u_ref_mem0/u_clk0_gate.u_icg has its enable tied to a constant' \
	    'u_ref_mem0/u_sram/clk1 behind no gate' 'u_ref_mem0/rdata1_reg[0]' ; do \
	    grep -qF "fault: $$text" $(LP_CLOCK_GATING_CASE)/clock_gating.rpt \
	        || { echo "lp-clock-gating-case: no fault '$$text' in $(LP_CLOCK_GATING_CASE)/clock_gating.rpt"; exit 1; }; \
	done
	@grep '^fault' $(LP_CLOCK_GATING_CASE)/clock_gating.rpt
	@echo "lp-clock-gating-case: the check failed the three memory gating faults, as it must"

CI_TARGETS += lp-clock-gating lp-clock-gating-case

# Placement with the floorplan check, its moved-macro case and the placed-netlist proof
lp-place: lp-synth
	$(LP_MAKE) place

lp-layout-check: lp-place
	$(LP_MAKE) layout-check

lp-floorplan-case: lp-place
	$(LP_MAKE) floorplan-move-case

lp-early-place: lp-place
	$(LP_MAKE) build/place/$(TOP).def
	signoff run signoff/$(LP_LEVEL).toml --early $(LP)/place/$(TOP).def -j 4 --out $(LP)/signoff_early/place

lp-equivalence-place: lp-place
	$(LP_MAKE) equivalence-place

# The sign-off's bench, coverage and mutant checks on the revision B RTL
lp-test: lp-sources
	signoff run signoff/$(LP_LEVEL).toml --only lock,design,bench,coverage,mutants -j 4 --out $(LP)/signoff/test

CI_TARGETS += lp-synth lp-equivalence lp-early-synth lp-ihp lp-early-synth-ihp lp-place lp-layout-check \
	lp-floorplan-case lp-early-place lp-equivalence-place lp-test

# Layout to GDS and the hand-off views
lp-layout: lp-sources
	$(LP_MAKE) layout

lp-handoff: lp-layout
	$(LP_MAKE) handoff

# Sign-off at 100 MHz, and of the same layout at 80 MHz against the 1.0 limits
.PHONY: lp-signoff lp-signoff-80 lp-ihp-checks lp-checks lp-abstract-compare lp-capture-paths lp-streams-change
SIGNOFF_LP = $(SIGNOFF_SLOT) signoff run signoff/$(LP_LEVEL).toml -j 8 $(SIGNOFF_FLAGS) --out $(LP)/signoff/$(TOP)
SIGNOFF_LP_80 = $(SIGNOFF_SLOT) signoff run signoff/$(LP_80_LEVEL).toml -j 8 $(SIGNOFF_FLAGS) --out $(LP)/signoff/$(TOP)_80

lp-signoff: lp-synth lp-handoff
	$(SIGNOFF_LP)

lp-signoff-80: lp-synth lp-handoff
	$(SIGNOFF_LP_80)

# IHP reference: function and logic sign-off, and its early check
$(LP)/synth_ihp/$(TOP).def: lp-ihp
	$(LP_MAKE) build/synth_ihp/$(TOP).def

lp-ihp-checks: $(LP)/synth_ihp/$(TOP).def
	status=0; \
	signoff run signoff/$(LP_LEVEL)_ihp.toml --only function,logic -j 4 --out $(LP)/signoff/$(TOP)_ihp || status=1; \
	$(MAKE) lp-early-synth-ihp || status=1; \
	exit $$status

# The abstract against the base's, so that a top can swap one for the other
lp-abstract-compare: $(LP)/handoff/$(TOP).lef $(G100)/handoff/$(TOP).lef
	$(LP_MAKE) abstract-compare abstract-compare-case ABSTRACT_REFERENCE=build/../g100/handoff/$(TOP).lef

lp-capture-paths: lp-layout
	$(LP_MAKE) capture-paths CAPTURE_PATHS_STAGE=route
	$(LP_MAKE) capture-paths CAPTURE_PATHS_STAGE=final

# Result streams of the final netlist against the 1.4 change's final netlist, whose function revision B keeps
# Both are sky130 netlists, so the second one reads the SRAM models too. The comparison runs the copy's script,
# whose bench is the released one with the 1.1 and 1.4 patches. It reads the change's netlist as built, so that
# it never starts the change's layout.
LP_STREAMS_CHANGE ?= $(LP)/checks/streams_change

lp-streams-change: lp-layout
	@test -f $(MECO)/final/$(TOP).v || { echo "lp-streams-change: FAIL, no final netlist of the change"; exit 1; }
	rm -rf $(LP_STREAMS_CHANGE)
	mkdir -p $(LP_STREAMS_CHANGE)
	{ echo "Result streams of revision B's final netlist and the 1.4 change's final netlist"; \
	  sha256sum $(LP)/final/$(TOP).v $(MECO)/final/$(TOP).v; \
	  python3 $(LP_SOURCES)/scripts/compare_streams.py --sky130 $(LP)/final/$(TOP).v --ihp $(MECO)/final/$(TOP).v \
	      --second-label change --second-models --work $(LP_STREAMS_CHANGE)/streams \
	      --sky130-command '$(call check_sim_sky130_bench,$(LP_STREAMS_CHANGE)/streams/sky130.f)' \
	      --ihp-command '$(call check_sim_sky130_bench,$(LP_STREAMS_CHANGE)/streams/change.f)'; } 2>&1 \
	    | tee $(LP_STREAMS_CHANGE)/streams.rpt
	@report=$(LP_STREAMS_CHANGE)/streams.rpt; \
	grep -qx 'compare_streams: PASS' $$report && grep -q 'transfers identical, cycle for cycle' $$report \
	    && ! grep -q 'streams differ' $$report \
	    || { echo "lp-streams-change: FAIL, $$report lacks identical streams or its PASS"; exit 1; }; \
	echo "lp-streams-change: PASS, the final netlists of revision B and the 1.4 change give identical streams"

# The project's checks of revision B: those of the grade, the capture-port paths and the power checks
LP_CHECKS = handoff-references $(OWN_CHECKS) handoff-ihp floorplan-move-case

lp-checks: lp-handoff lp-ihp
	status=0; failed=""; \
	for target in $(LP_CHECKS); do \
	    echo "lp-checks: make $$target"; \
	    $(LP_MAKE) $$target || { status=1; failed="$$failed $$target"; echo "lp-checks: $$target FAILED"; }; \
	done; \
	echo "lp-checks: make scan-shift-check scan-shift-check-case on the final netlist"; \
	$(LP_MAKE) scan-shift-check scan-shift-check-case SCAN_DIR=build/final \
	    || { status=1; failed="$$failed scan-shift-check"; }; \
	for target in lp-capture-paths $(LP_POWER_CHECKS); do \
	    echo "lp-checks: make $$target"; \
	    $(MAKE) $$target || { status=1; failed="$$failed $$target"; echo "lp-checks: $$target FAILED"; }; \
	done; \
	[ -z "$$failed" ] || echo "lp-checks: failed:$$failed"; \
	exit $$status

# Checks against the base's and the change's layouts, which make signoff runs after every level is built
.PHONY: lp-cross-checks
lp-cross-checks:
	status=0; \
	$(MAKE) lp-abstract-compare || status=1; \
	$(MAKE) lp-streams-change || status=1; \
	exit $$status

# Pictures of the final layout and the global-route congestion
.PHONY: lp-doc-images
lp-doc-images:
	$(LP_MAKE) build/groute/$(TOP).odb
	PICTURE_DEF=$(LP)/final/$(TOP).def PICTURE_PNG=doc/images/$(LP_LEVEL)_final.png PICTURE_RESOLUTION=4.0 \
	    $(PICTURE) scripts/layout_picture.tcl
	cp $(LP)/groute/congestion.png doc/images/congestion_groute_100_lp.png
