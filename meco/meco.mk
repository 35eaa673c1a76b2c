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
	for patch in $(MECO_PATCHES); do \
	    echo "meco-sources: applying $$patch"; \
	    patch -p1 -s -d $(MECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# The copy runs at the grade's level, with its constraints and settings
MECO_MAKE = $(MAKE) --no-print-directory -C $(MECO_SOURCES) LEVEL=$(G100_LEVEL)

meco-synth: meco-sources
	$(MECO_MAKE) synth
