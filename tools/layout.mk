# Layout stages with the router

# Pin the thread count, because the router's results depend on it
LAYOUT_THREADS := 8
LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC := $(FUNC_SDC)
LAYOUT_SHIFT_SDC := $(firstword $(wildcard constraints/$(LEVEL)_shift.sdc) constraints/$(TOP)_shift.sdc)
LAYOUT_SETTINGS := flow/settings.tcl $(LEVEL_SETTINGS)
LAYOUT_LEF := $(BUILD)/lef
LAYOUT_SPEF_SS ?=
LAYOUT_SPEF_FF ?=
LAYOUT_ENV = LAYOUT_BUILD=$(BUILD) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
	LAYOUT_LEF=$(LAYOUT_LEF) LAYOUT_SPEF_SS=$(LAYOUT_SPEF_SS) LAYOUT_SPEF_FF=$(LAYOUT_SPEF_FF) LAYOUT_LEVEL_SETTINGS=$(LEVEL_SETTINGS)
LAYPNR = $(LAYOUT_ENV) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
PICTURE = $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Run a stage script with its log in the stage folder: $(call layout_stage,STAGE,SCRIPT)
layout_stage = $(LAYPNR) -log $(BUILD)/$(1)/$(1).log $(2)

# Empty a stage folder and run the stage
define run_layout_stage
@rm -rf $(@D)
@mkdir -p $(@D)
$(COMMAND_$(1))
endef

SRAM_CELLS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(SRAM_CELLS:%=$(LAYOUT_LEF)/%.lef)

.PHONY: floorplan scan pdn place cts groute route final layout capture-paths layout-check layout-check-case floorplan-move-case \
	layout-picture layout-pictures clock-report worst-paths

floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
groute: $(BUILD)/groute/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
final: $(BUILD)/final/$(TOP).gds
layout: final layout-pictures clock-report

# SRAM views with antenna gate area on their inputs
$(LAYOUT_LEF)/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef scripts/antenna_lef.py
	@mkdir -p $(@D)
	python3 scripts/antenna_lef.py $< $@

# Floorplan, with the address drivers placed at the SRAM pins
INPUTS_floorplan = $(LAYOUT_NETLIST) $(CONSTRAINTS) $(SRAM_LEFS) flow/floorplan.tcl $(LAYOUT_SETTINGS) $(wildcard flow/pins_$(LEVEL).txt)
COMMAND_floorplan = $(call layout_stage,floorplan,flow/floorplan.tcl)

$(BUILD)/floorplan/$(TOP).odb: $(STAMPS)/floorplan.sha256
	$(call run_layout_stage,floorplan)

# Scan flop swap
INPUTS_scan = $(BUILD)/floorplan/$(TOP).odb flow/scan_insert.tcl $(LAYOUT_SETTINGS)
COMMAND_scan = $(call layout_stage,scan,flow/scan_insert.tcl)

$(BUILD)/scan/$(TOP).odb: $(STAMPS)/scan.sha256
	$(call run_layout_stage,scan)

# Power grid
INPUTS_pdn = $(BUILD)/scan/$(TOP).odb flow/pdn.tcl $(LAYOUT_SETTINGS)
COMMAND_pdn = $(call layout_stage,pdn,flow/pdn.tcl)

$(BUILD)/pdn/$(TOP).odb: $(STAMPS)/pdn.sha256
	$(call run_layout_stage,pdn)

# Placement, scan stitch and the checks of constraints, macros and supplies
INPUTS_place = $(BUILD)/pdn/$(TOP).odb $(CONSTRAINTS) flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/capture_port.tcl $(LAYOUT_SETTINGS)
COMMAND_place = $(call layout_stage,place,flow/place.tcl)

$(BUILD)/place/$(TOP).odb: $(STAMPS)/place.sha256
	$(call run_layout_stage,place)

# Clock trees and timing repair at both corners
INPUTS_cts = $(BUILD)/place/$(TOP).odb $(CONSTRAINTS) flow/cts.tcl flow/capture_port.tcl $(LAYOUT_SETTINGS)
COMMAND_cts = $(call layout_stage,cts,flow/cts.tcl)

$(BUILD)/cts/$(TOP).odb: $(STAMPS)/cts.sha256
	$(call run_layout_stage,cts)

# Global route, antenna repair and the congestion map
INPUTS_groute = $(BUILD)/cts/$(TOP).odb $(CONSTRAINTS) flow/groute.tcl $(LAYOUT_SETTINGS)
COMMAND_groute = $(call layout_stage,groute,flow/groute.tcl)

$(BUILD)/groute/$(TOP).odb: $(STAMPS)/groute.sha256
	$(call run_layout_stage,groute)
	python3 scripts/congestion_picture.py $(@D)/congestion_map.txt $(@D)/congestion.png

# Detailed route and fill
INPUTS_route = $(BUILD)/groute/$(TOP).odb $(CONSTRAINTS) flow/route.tcl $(LAYOUT_SETTINGS)
COMMAND_route = $(call layout_stage,route,flow/route.tcl)

$(BUILD)/route/$(TOP).odb: $(STAMPS)/route.sha256
	$(call run_layout_stage,route)

# Timing ECO on extracted wires, written as the final layout
INPUTS_final = $(BUILD)/route/$(TOP).odb $(CONSTRAINTS) $(LAYOUT_SPEF_SS) $(LAYOUT_SPEF_FF) flow/eco.tcl flow/capture_port.tcl $(LAYOUT_SETTINGS)
COMMAND_final = $(call layout_stage,final,flow/eco.tcl)

$(BUILD)/final/$(TOP).odb: $(STAMPS)/final.sha256
	$(call run_layout_stage,final)

# Stream the final layout with the cells' own layouts, pins copied onto the drawn metal
INPUTS_stream = $(BUILD)/final/$(TOP).odb tools/layout_stream.tcl scripts/gds_pins.py $(LAYOUT_SETTINGS)
COMMAND_stream = $(LAYPNR) -log $(BUILD)/final/stream.log tools/layout_stream.tcl

$(BUILD)/final/$(TOP).gds: $(STAMPS)/stream.sha256
	$(COMMAND_stream)
	python3 scripts/gds_pins.py $(@D)/$(TOP)_stream.gds $@
	rm -f $(@D)/$(TOP)_stream.gds

# Floorplan check on the placed database, and on the bad case that must fail
layout-check: $(BUILD)/place/$(TOP).odb
	CHECK_LAYOUT=$< $(LAYPNR) -log $(BUILD)/place/check_floorplan.log scripts/check_floorplan.tcl

layout-check-case: $(SRAM_LEFS)
	@mkdir -p $(BUILD)/check_case
	@if CHECK_LAYOUT=tests/cases/floorplan_bad/$(TOP).def CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	    $(LAYPNR) -log $(BUILD)/check_case/check_floorplan.log scripts/check_floorplan.tcl; then \
	    echo "layout-check-case: the check passed a bad layout"; exit 1; \
	else \
	    echo "layout-check-case: the check failed the bad layout, as it must"; \
	fi

# Floorplan check on the placed layout with the west south-row macro moved 50 um east, which must fail on the
# south row's channels, because that row has under 1 um to spare
FLOORPLAN_MOVE_CASE := $(BUILD)/check_case/south_macro_moved
floorplan-move-case: $(BUILD)/place/$(TOP).odb $(SRAM_LEFS) tests/cases/floorplan_move_macro.py
	@mkdir -p $(FLOORPLAN_MOVE_CASE)
	python3 tests/cases/floorplan_move_macro.py $(BUILD)/place/$(TOP).def $(FLOORPLAN_MOVE_CASE)/$(TOP).def u_cap_mem0 50
	@if CHECK_LAYOUT=$(FLOORPLAN_MOVE_CASE)/$(TOP).def $(LAYPNR) -log $(FLOORPLAN_MOVE_CASE)/check_floorplan.log \
	    scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "floorplan-move-case: the check passed a moved south macro"; exit 1; \
	fi
	@grep 'FAIL  south row channels' $(FLOORPLAN_MOVE_CASE)/check_floorplan.log \
	    || { echo "floorplan-move-case: the check failed, but not on the south row's channels"; exit 1; }
	@echo "floorplan-move-case: the check failed the moved south macro, as it must"

# Skew, insertion delay and clock pin slew of the final layout, each mode in its own session
clock-report: $(BUILD)/final/$(TOP).odb
	for mode in func shift; do \
	    CLOCK_MODE=$$mode $(LAYPNR) -log $(BUILD)/final/clock_$$mode.log scripts/clock_report.tcl || exit 1; \
	done

# Worst setup paths at ss and hold paths at ff of the final layout, each mode and corner in its own session
# Timing alone does not depend on the thread count, so these sessions take 4 threads.
PATHS_THREADS := 4

worst-paths: $(BUILD)/final/$(TOP).odb
	for mode in func shift; do \
	    for corner in ss ff; do \
	        PATHS_MODE=$$mode PATHS_CORNER=$$corner $(LAYOUT_ENV) laypnr -threads $(PATHS_THREADS) -no_splash -exit \
	            -log $(BUILD)/final/worst_paths_$${mode}_$$corner.log scripts/worst_paths.tcl || exit 1; \
	    done; \
	done

# Every capture-port path, setup at ss and hold at ff, on a stage's layout with that stage's wires
CAPTURE_PATHS_STAGE ?= final
capture-paths: $(BUILD)/$(CAPTURE_PATHS_STAGE)/$(TOP).odb
	for corner in ss ff; do \
	    PATHS_MODE=func PATHS_CORNER=$$corner PATHS_PORTS='cap_*' PATHS_LAYOUT=$< \
	        PATHS_REPORT=$(BUILD)/$(CAPTURE_PATHS_STAGE)/capture_paths_$$corner.rpt $(LAYOUT_ENV) \
	        laypnr -threads $(PATHS_THREADS) -no_splash -exit \
	        -log $(BUILD)/$(CAPTURE_PATHS_STAGE)/capture_paths_$$corner.log scripts/worst_paths.tcl || exit 1; \
	done

# Picture of a stage, from its DEF
LAYOUT_PICTURE_STAGE ?= place
layout-picture: $(BUILD)/$(LAYOUT_PICTURE_STAGE)/$(TOP).odb
	PICTURE_DEF=$(BUILD)/$(LAYOUT_PICTURE_STAGE)/$(TOP).def \
	PICTURE_PNG=$(BUILD)/$(LAYOUT_PICTURE_STAGE)/$(TOP).png \
	$(PICTURE) scripts/layout_picture.tcl

# Picture of the final layout, beside the congestion picture of the global route
layout-pictures: $(BUILD)/final/$(TOP).odb $(BUILD)/groute/$(TOP).odb
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$(BUILD)/final/$(TOP).png $(PICTURE) scripts/layout_picture.tcl
