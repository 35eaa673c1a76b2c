# Layout stages with the router

LAYOUT_BUILD ?= build
LAYOUT_NETLIST ?= $(LAYOUT_BUILD)/synth/mitosis_cre.v
LAYOUT_SDC ?= constraints/mitosis_cre_func.sdc
LAYOUT_THREADS ?= 4
export LAYOUT_BUILD LAYOUT_NETLIST LAYOUT_SDC

LAYPNR = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_SETTINGS = flow/settings.tcl
LAYOUT_CONSTRAINTS = $(wildcard constraints/*.sdc)

.PHONY: floorplan scan pdn place layout-check layout-check-case layout-picture

floorplan: $(LAYOUT_BUILD)/floorplan/mitosis_cre.odb
scan: $(LAYOUT_BUILD)/scan/mitosis_cre.odb
pdn: $(LAYOUT_BUILD)/pdn/mitosis_cre.odb
place: $(LAYOUT_BUILD)/place/mitosis_cre.odb

$(LAYOUT_BUILD)/floorplan/mitosis_cre.odb: $(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS) flow/floorplan.tcl $(LAYOUT_SETTINGS)
	@mkdir -p $(@D)
	$(LAYPNR) -log $(@D)/floorplan.log flow/floorplan.tcl

$(LAYOUT_BUILD)/scan/mitosis_cre.odb: $(LAYOUT_BUILD)/floorplan/mitosis_cre.odb flow/scan_insert.tcl $(LAYOUT_SETTINGS)
	@mkdir -p $(@D)
	$(LAYPNR) -log $(@D)/scan.log flow/scan_insert.tcl

$(LAYOUT_BUILD)/pdn/mitosis_cre.odb: $(LAYOUT_BUILD)/scan/mitosis_cre.odb flow/pdn.tcl $(LAYOUT_SETTINGS)
	@mkdir -p $(@D)
	$(LAYPNR) -log $(@D)/pdn.log flow/pdn.tcl

$(LAYOUT_BUILD)/place/mitosis_cre.odb: $(LAYOUT_BUILD)/pdn/mitosis_cre.odb $(LAYOUT_CONSTRAINTS) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SETTINGS)
	@mkdir -p $(@D)
	$(LAYPNR) -log $(@D)/place.log flow/place.tcl

# Floorplan check on the placed database, and on the bad case that must fail
layout-check: $(LAYOUT_BUILD)/place/mitosis_cre.odb
	CHECK_LAYOUT=$< $(LAYPNR) -log $(LAYOUT_BUILD)/place/check_floorplan.log scripts/check_floorplan.tcl

layout-check-case:
	@mkdir -p $(LAYOUT_BUILD)/check_case
	@if CHECK_LAYOUT=tests/cases/floorplan_bad/mitosis_cre.def CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	    $(LAYPNR) -log $(LAYOUT_BUILD)/check_case/check_floorplan.log scripts/check_floorplan.tcl; then \
	    echo "layout-check-case: the check passed a bad layout"; exit 1; \
	else \
	    echo "layout-check-case: the check failed the bad layout, as it must"; \
	fi

# Picture of a stage, from its DEF
LAYOUT_PICTURE_STAGE ?= place
layout-picture: $(LAYOUT_BUILD)/$(LAYOUT_PICTURE_STAGE)/mitosis_cre.odb
	PICTURE_DEF=$(LAYOUT_BUILD)/$(LAYOUT_PICTURE_STAGE)/mitosis_cre.def \
	PICTURE_PNG=$(LAYOUT_BUILD)/$(LAYOUT_PICTURE_STAGE)/mitosis_cre.png \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
