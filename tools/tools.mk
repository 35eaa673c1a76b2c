# Tool command lines

# Synthesis: $(call synthesize,KIT,OUT_DIR[,FUNC_SDC[,LEVEL_SCRIPT]])
synthesize = gatesyn tools/synth.tcl $(strip $(1) $(2) $(3) $(4)) 2>&1 | tee $(2)/synth.log

# Equivalence: $(call equivalence,KIT,NETLIST,STAGES_DIR,WORK_DIR)
equivalence = tools/equivalence_job.sh $(1) $(2) $(3) $(4) 2>&1 | tee $(4).log

# Simulation of one bench run: $(call simulate,PLUSARGS,FILE_LIST)
SIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
simulate = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v \
	-f $(2) --top tb_mitosis_cre --threads 2 $(1) +period_ns=12.5

# Sign-off
SIGNOFF_TEST = signoff run signoff/mitosis_cre.toml --only lock,design,bench,coverage,mutants -j 8
# Add SIGNOFF_FLAGS=--record to renew runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
SIGNOFF_FULL = $(SIGNOFF_SLOT) signoff run signoff/mitosis_cre.toml -j 8 $(SIGNOFF_FLAGS)
SIGNOFF_IHP = signoff run signoff/mitosis_cre_ihp.toml --only function,logic -j 8 --out build/signoff/mitosis_cre_ihp
SIGNOFF_IHP_EARLY = signoff run signoff/mitosis_cre_ihp.toml --early build/synth_ihp/mitosis_cre.v -j 8 --out build/signoff/mitosis_cre_ihp.early
SIGNOFF_VALIDATE = for config in signoff/*.toml; do echo "validate: $$config"; signoff validate $$config; done

# Early check of constraints: $(call signoff_early,CONFIG,NETLIST_OR_DEF,OUT_DIR)
signoff_early = signoff run $(1) --early $(2) -j 8 --out $(3)

# Hand-off views of the final layout: wires, then each mode's constraints at ss and ff, then one model session
# for each corner. Every step runs in a session of its own, so that no other corner's view leaks into it.
# The wires come from OpenROAD's extraction, because the router's own read setup 0.25 ns off the sign-off figure.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_SESSION = $(HANDOFF_ENV) laypnr -threads 4 -no_splash -exit
.PHONY: handoff liberty-synth liberty-synth-case
handoff: $(BUILD)/final/mitosis_cre.gds
	mkdir -p $(HANDOFF_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,mitosis_cre_func.sdc mitosis_cre_shift.sdc constraints_func.log constraints_shift.log)
	for corner in ss tt ff; do \
	    HANDOFF_STEP=parasitics HANDOFF_CORNER=$$corner $(HANDOFF_ENV) openroad -threads 4 -no_splash -exit \
	        -log $(HANDOFF_DIR)/parasitics_$$corner.log flow/handoff.tcl || exit 1; \
	done
	$(HANDOFF_CONSTRAINTS)
	ls -l $(HANDOFF_DIR)

# Each mode's constraints at ss and ff, then the models that read them
HANDOFF_REFERENCE_DIR ?=
HANDOFF_CONSTRAINTS = \
	for mode in func shift; do \
	    for corner in ss ff; do \
	        HANDOFF_STEP=constraints HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	            HANDOFF_REFERENCE_DIR=$(HANDOFF_REFERENCE_DIR) $(HANDOFF_SESSION) \
	            -log $(HANDOFF_DIR)/constraints_$${mode}_$$corner.log flow/handoff.tcl || exit 1; \
	    done; \
	done; \
	for corner in ss tt ff; do \
	    HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) -log $(HANDOFF_DIR)/handoff_$$corner.log \
	        flow/handoff.tcl || exit 1; \
	done

# The hand-off constraints and models again, with the port budgets on the sign-off's reference registers
.PHONY: handoff-references
handoff-references:
	@test -f $(SIGNOFF_REPORT) || { echo "handoff-references: no sign-off report $(SIGNOFF_REPORT)"; exit 1; }
	$(MAKE) --no-print-directory handoff-constraints HANDOFF_REFERENCE_DIR=$(dir $(SIGNOFF_REPORT))

.PHONY: handoff-constraints
handoff-constraints:
	$(HANDOFF_CONSTRAINTS)

# Block models read in synthesis, each around a shell with the block's ports
liberty-synth:
	mkdir -p $(BUILD)/checks/handoff_liberty_synth
	for corner in ss tt ff; do \
	    gatesyn tools/liberty_load.tcl $$corner $(HANDOFF_DIR)/mitosis_cre_$$corner.lib $(HANDOFF_DIR)/mitosis_cre.v \
	        $(BUILD)/checks/handoff_liberty_synth 2>&1 | tee $(BUILD)/checks/handoff_liberty_synth/load_$$corner.log || exit 1; \
	done

# The same load on a model with one port's pin removed, which must fail
liberty-synth-case: tests/cases/liberty_drop_pin.py
	mkdir -p $(BUILD)/checks/handoff_liberty_synth_case
	python3 tests/cases/liberty_drop_pin.py $(HANDOFF_DIR)/mitosis_cre_ss.lib \
	    $(BUILD)/checks/handoff_liberty_synth_case/mitosis_cre_ss.lib cap_valid
	@if gatesyn tools/liberty_load.tcl ss $(BUILD)/checks/handoff_liberty_synth_case/mitosis_cre_ss.lib \
	    $(HANDOFF_DIR)/mitosis_cre.v $(BUILD)/checks/handoff_liberty_synth_case \
	    > $(BUILD)/checks/handoff_liberty_synth_case/load.log 2>&1; then \
	    echo "liberty-synth-case: synthesis loaded a model without cap_valid"; exit 1; \
	fi
	@grep 'no pin for' $(BUILD)/checks/handoff_liberty_synth_case/load.log
	@echo "liberty-synth-case: synthesis refused the model without cap_valid, as it must"

# Unplaced DEF of the IHP reference netlist, for the sign-off's netlist checks
$(BUILD)/synth_ihp/mitosis_cre.def: $(BUILD)/synth_ihp/mitosis_cre.v scripts/netlist_def.tcl
	NETLIST=$< NETLIST_DEF=$@ laypnr -threads 4 -no_splash -exit -log $(BUILD)/synth_ihp/netlist_def.log \
	    scripts/netlist_def.tcl
