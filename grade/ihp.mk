# IHP reference of the 100 MHz grade

.PHONY: g100-early-synth-ihp g100-ihp-signoff g100-ihp-checks g100-streams-release-1-1
CI_TARGETS += g100-ihp g100-early-synth-ihp

G100_IHP_SIGNOFF := signoff/$(G100_LEVEL)_ihp.toml

# Early checks
g100-early-synth-ihp: g100-ihp
	signoff run $(G100_IHP_SIGNOFF) --early $(G100)/synth_ihp/$(TOP).v -j 4 --out $(G100)/signoff/$(TOP)_ihp.early

# Unplaced DEF for the netlist checks
$(G100)/synth_ihp/$(TOP).def: g100-ihp
	$(G100_MAKE) build/synth_ihp/$(TOP).def

# Function and logic sign-off
SIGNOFF_IHP_G100 = signoff run $(G100_IHP_SIGNOFF) --only function,logic -j 4 --out $(G100)/signoff/$(TOP)_ihp

g100-ihp-signoff: $(G100)/synth_ihp/$(TOP).def
	$(SIGNOFF_IHP_G100)

g100-ihp-checks:
	status=0; \
	$(MAKE) g100-ihp-signoff || status=1; \
	$(MAKE) g100-early-synth-ihp || status=1; \
	exit $$status

# Result streams of the grade's final netlist against the 1.1 IHP netlist
# The copy's handoff-ihp compares the grade with its own IHP reference, which carries the same ingress change, so
# only this comparison shows that the change kept the function. CHECKS gives it a work folder and report apart
# from those of handoff-ihp. The report is removed first, because its rule does not see the 1.1 netlist change.
G100_STREAMS_NETLIST ?= $(G100)/final/$(TOP).v
G100_STREAMS_1_1 ?= $(G100)/checks/streams_release_1_1

g100-streams-release-1-1: g100-layout g100-ihp eco-ihp
	rm -f $(G100_STREAMS_1_1)/streams.rpt
	$(G100_MAKE) CHECKS=$(abspath $(G100_STREAMS_1_1)) \
	    STREAM_NETLISTS='$(abspath $(G100_STREAMS_NETLIST) $(ECO)/synth_ihp/$(TOP).v)' $(abspath $(G100_STREAMS_1_1))/streams.rpt
	@report=$(G100_STREAMS_1_1)/streams.rpt; \
	grep -qx 'compare_streams: PASS' $$report && grep -q 'transfers identical, cycle for cycle' $$report \
	    && ! grep -q 'streams differ' $$report \
	    || { echo "g100-streams-release-1-1: FAIL, $$report lacks identical streams or its PASS"; exit 1; }; \
	echo "g100-streams-release-1-1: PASS, $(G100_STREAMS_NETLIST) and the 1.1 IHP netlist give identical streams"
