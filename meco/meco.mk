# Release 1.4: CLEAR clears the counters, as a metal-only change on the grade's base

# The change's RTL and bench patches apply after those of the grade, to a copy of the sources whose build folder
# is a link to $(MECO). Neither the 1.1 copy nor the grade's copy names them.
MECO := $(BUILD)/meco
MECO_LEVEL := $(TOP)_100_meco
MECO_SOURCES := $(MECO)/src
MECO_PATCHES := $(G100_PATCHES) meco/clear_counters_rtl.patch meco/clear_counters_tb.patch
INPUTS_meco_sources = Makefile $(MECO_PATCHES) \
	$(filter-out signoff/$(TOP)_power.toml,$(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))
COMMAND_meco_sources = cp -r Makefile $(ECO_COPIED) $(MECO_SOURCES)/

.PHONY: meco-sources meco-synth
meco-sources: $(MECO_SOURCES)/patched

$(MECO_SOURCES)/patched: $(STAMPS)/meco_sources.sha256
	rm -rf $(MECO_SOURCES)
	mkdir -p $(MECO_SOURCES)
	$(COMMAND_meco_sources)
	ln -s .. $(MECO_SOURCES)/build
	rm $(ECO_LAYOUT_STAGES:%=$(MECO_SOURCES)/flow/%.tcl)
	for patch in $(MECO_PATCHES); do \
	    echo "meco-sources: applying $$patch"; \
	    patch -p1 -s -d $(MECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# The copy runs at the grade's level, with its constraints and settings
MECO_MAKE = $(MAKE) --no-print-directory -C $(MECO_SOURCES) LEVEL=$(G100_LEVEL)

meco-synth: meco-sources
	$(MECO_MAKE) synth

# Layout: the ECO stage on the base's final layout, then the stream of its GDS in the copy
# The copy holds no layout stage script and its layout files are never rebuilt from its netlist: a rule that would
# rebuild the grade's flow over the changed layout stops at a missing input.
MECO_LAYOUT_FILES := final/$(TOP).odb final/$(TOP).def final/$(TOP).v final/$(TOP).gds final/ss.spef final/ff.spef \
	place/$(TOP).odb groute/$(TOP).odb route/$(TOP).odb
MECO_CHECK_MAKE = $(MECO_MAKE) $(MECO_LAYOUT_FILES:%=-o build/%) SCAN_DIR=build/final SCAN_CHAINS=build/place/scan_chains.txt

# The stage runs at the grade's level, whose constraints and settings replace the top level's in the router's
# environment
MECO_LAYOUT_ENV = ECO_START=$(G100)/final ECO_OUT=$(MECO)/final
$(STAMPS)/meco_layout.sha256 $(MECO)/final/$(TOP).odb: LAYOUT_SDC = constraints/$(G100_LEVEL)_func.sdc
$(STAMPS)/meco_layout.sha256 $(MECO)/final/$(TOP).odb: LAYOUT_SHIFT_SDC = constraints/$(G100_LEVEL)_shift.sdc
$(STAMPS)/meco_layout.sha256 $(MECO)/final/$(TOP).odb: LEVEL_SETTINGS = flow/settings_$(G100_LEVEL).tcl
INPUTS_meco_layout = $(G100)/final/$(TOP).def $(G100)/place/scan_chains.txt $(CONSTRAINTS) flow/clear_counters.tcl \
	flow/clear_counters_final.tcl scripts/splice_def.py flow/settings.tcl flow/settings_$(G100_LEVEL).tcl
COMMAND_meco_layout = $(MECO_LAYOUT_ENV) $(LAYPNR) -log $(MECO)/final/clear_counters.log flow/clear_counters.tcl \
	&& python3 scripts/splice_def.py --base $(G100)/final/$(TOP).def --routed $(MECO)/final/routed.def \
	    --changed $(MECO)/final/changed_nets.txt --out $(MECO)/final/spliced.def \
	&& $(MECO_LAYOUT_ENV) $(LAYPNR) -log $(MECO)/final/clear_counters_final.log flow/clear_counters_final.tcl

.PHONY: meco-layout meco-handoff meco-checks meco-signoff meco-capture-paths
meco-layout: $(MECO)/final/$(TOP).gds

# The stage reads the SRAM views that the top level's floorplan rule writes
$(MECO)/final/$(TOP).odb: $(STAMPS)/meco_layout.sha256 | $(SRAM_LEFS)
	$(call run_layout_stage,meco_layout)

# The base's placed and routed stages stand for those of the level, which the change leaves as they are
$(MECO)/place/$(TOP).odb $(MECO)/place/scan_chains.txt $(MECO)/groute/$(TOP).odb $(MECO)/route/$(TOP).odb: \
		$(MECO)/final/$(TOP).odb
	mkdir -p $(MECO)/place $(MECO)/groute $(MECO)/route
	ln -sfn $(abspath $(G100)/place/$(TOP).odb) $(MECO)/place/$(TOP).odb
	ln -sfn $(abspath $(G100)/place/scan_chains.txt) $(MECO)/place/scan_chains.txt
	ln -sfn $(abspath $(G100)/groute/$(TOP).odb) $(MECO)/groute/$(TOP).odb
	ln -sfn $(abspath $(G100)/route/$(TOP).odb) $(MECO)/route/$(TOP).odb

# The stream alone may run in the copy, from the changed database as it stands
$(MECO)/final/$(TOP).gds: $(MECO)/final/$(TOP).odb $(MECO)/place/$(TOP).odb meco-sources
	$(MECO_MAKE) -o build/final/$(TOP).odb $(SRAM_LEFS) build/final/$(TOP).gds
	$(MECO_CHECK_MAKE) clock-report

# Hand-off views, sign-off and the project's checks of the level
meco-handoff: meco-layout
	$(MECO_CHECK_MAKE) handoff

SIGNOFF_MECO = $(SIGNOFF_SLOT) signoff run signoff/$(MECO_LEVEL).toml -j 8 $(SIGNOFF_FLAGS) --out $(MECO)/signoff/$(TOP)

meco-signoff: meco-synth meco-handoff
	$(SIGNOFF_MECO)

meco-capture-paths: meco-layout
	$(MECO_CHECK_MAKE) capture-paths CAPTURE_PATHS_STAGE=final

MECO_CHECKS = handoff-references $(OWN_CHECKS) handoff-ihp

meco-checks: meco-handoff meco-ihp
	status=0; failed=""; \
	for target in $(MECO_CHECKS); do \
	    echo "meco-checks: make $$target"; \
	    $(MECO_CHECK_MAKE) $$target || { status=1; failed="$$failed $$target"; echo "meco-checks: $$target FAILED"; }; \
	done; \
	echo "meco-checks: make scan-shift-check scan-shift-check-case on the final netlist"; \
	$(MECO_CHECK_MAKE) scan-shift-check scan-shift-check-case || { status=1; failed="$$failed scan-shift-check"; }; \
	$(MAKE) meco-capture-paths || { status=1; failed="$$failed meco-capture-paths"; }; \
	[ -z "$$failed" ] || echo "meco-checks: failed:$$failed"; \
	exit $$status

# IHP reference of the level, synthesized from the patched RTL at 12.5 ns in its own folder
.PHONY: meco-ihp meco-early-synth meco-early-synth-ihp meco-ihp-checks meco-equivalence
CI_TARGETS += meco-synth meco-equivalence meco-early-synth meco-ihp meco-early-synth-ihp

meco-ihp: meco-sources
	$(MECO_MAKE) synth-ihp ihp-check

meco-equivalence: meco-synth
	$(MECO_MAKE) equivalence

meco-early-synth: meco-synth
	signoff run signoff/$(MECO_LEVEL).toml --early $(MECO)/synth/$(TOP).v -j 4 --out $(MECO)/signoff_early/synth

meco-early-synth-ihp: meco-ihp
	signoff run signoff/$(MECO_LEVEL)_ihp.toml --early $(MECO)/synth_ihp/$(TOP).v -j 4 --out $(MECO)/signoff/$(TOP)_ihp.early

$(MECO)/synth_ihp/$(TOP).def: meco-ihp
	$(MECO_MAKE) build/synth_ihp/$(TOP).def

meco-ihp-checks: $(MECO)/synth_ihp/$(TOP).def
	status=0; \
	signoff run signoff/$(MECO_LEVEL)_ihp.toml --only function,logic -j 4 --out $(MECO)/signoff/$(TOP)_ihp || status=1; \
	$(MAKE) meco-early-synth-ihp || status=1; \
	exit $$status

# The sign-off's bench, coverage and mutant checks on the patched RTL
.PHONY: meco-test
CI_TARGETS += meco-test

meco-test: meco-sources
	signoff run signoff/$(MECO_LEVEL).toml --only lock,design,bench,coverage,mutants -j 8 --out $(MECO)/signoff/test

# Picture of the change's region, with the spares it connected and the nets it routed highlighted
.PHONY: meco-picture
meco-picture: meco-layout
	PICTURE_DEF=$(MECO)/final/$(TOP).def PICTURE_PNG=doc/images/$(MECO_LEVEL)_change.png \
	PICTURE_CELLS="$$(tail -n +2 $(MECO)/final/spares_used.txt | cut -d' ' -f1 | tr '\n' ' ')" \
	PICTURE_NETS="$$(tr '\n' ' ' < $(MECO)/final/changed_nets.txt)" PICTURE_AREA="1100 350 1500 800" \
	    $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/eco_picture.tcl
