# Mitosis-CRE

Mitosis-CRE is the calibration response estimator of a 32-chain massive-MIMO
radio. The front-end replays one chain's captured burst at a time over a
valid/ready capture port. The block correlates the burst with a known reference
sequence at 32 tap offsets in 8 complex multiply-accumulate lanes, averages the
taps over rounds, finds the strongest tap with a sub-tap delay, and converts the
taps to gain and phase at 16 subcarrier groups, which stream out over a result
port. Registers sit on a register ring with its own clock. The block is built
for sky130 (sky130_fd_sc_hd) with eight SRAM macros, and the same RTL is
synthesized for IHP SG13G2 as a reference netlist.

![Final sky130 layout](doc/images/mitosis_cre_final.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the test plan in `doc/verification.rst`, the review of
the plan in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. Runs are recorded in `runs/`.

## Status

The sky130 block is signed off: the whole sign-off run s02 ended with
SIGNOFF PASS (29 checks passed, none pending) on the layout built from the RTL
of commit 4b1333f with the flow and constraints of commit a344716. The IHP
reference passed the sign-off's function and logic groups and its early
constraint check on the netlist of the same RTL. Runs are described in
`runs/README.rst`. Figures that rest on the SRAMs' typical-only timing and
power views are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 80 MHz at ss_100C_1v60, 5 % OCV, 375 ps setup uncertainty | setup slack +0.679 ns (func), +2.694 ns (shift) | s02 |
| Hold at ff with 50 ps uncertainty | hold slack +0.105 ns | s02 |
| Register ring clock 20 MHz, asynchronous | met in both modes, crossings 9 of 9 | s02 |
| Capture port 8.1 ns, result port 5.6 ns, ring port 20 ns | budgets from the mean clock arrival, port skew 0.173 ns | s02 |
| Round of 32 chains at most 33,768 cycles | 33,614 cycles; later rounds 32,768 apart | s02 (bench) |
| Outline 3:2 at 46 % utilization | die 2,941.24 x 1,961.12 um (5.768 mm2), core 2,909.96 x 1,939.36 um (5.643 mm2), 46.05 % placed (own check), 46.31 % final | s02 |
| Signals on met1 to met4, grid on met4 and met5 | routing check passed, 0 router violations, 0 DRC markers | s02 |
| Static IR drop within 3 % per rail, 3 mW per macro | 0.25 % (4.5 mV), fed at the met5 strap ends (estimate) | s02 |
| Full scan in 8 chains, shift at 20 MHz | 8 chains of 814 to 815 flops, shift flush passes | s02, make signoff |
| About 37,000 cells, ceiling 74,000 | 38,832 synthesized (38,520 logic), LANES = 8 | r01, s02 |
| IHP netlist without sky130 cells, 80 MHz at IHP slow | no sky130 cell, setup slack +0.860 ns after synthesis | r01 |
| Cycle-identical result streams on both netlists | identical on the final sky130 and the IHP netlist | make signoff |

RTL freeze is declared at commit 4b1333f: from there on an RTL change needs a
reason from a report, a review or a failing test. Line and branch coverage
are 99.4 % and 99.3 %, and mutants 29 of 30 and 16 of 20 (run s02).

What is open or weaker than it looks:

- The SRAM address pins carry a 0.04 ns slew limit that no cell meets at ss.
  The strongest inverter at each pin gives 0.046 to 0.050 ns, so the 140 pins
  are listed as macro pins under the design-wide 1.0 ns limit, and the
  project's own check holds them to 0.06 ns (runs s01, s02).
- The sign-off's rtl check proves 18,803 of 19,919 compare points and rests
  the other 1,116, in the CORDIC, on 20,000 random cycles. The flow's own
  equivalence check proves the placed netlist in full.
- Five mutants survive that no port can show; `doc/verification.rst` gives
  the reason for each.
- Seven lanes would come nearer the planned 37,000 cells (36,680) but would
  miss the round limit (41,960 cycles), so the block keeps 8 lanes (run r01).
- After a core reset the engine always searches for a change of chain index,
  so a stream of one chain only is framed again only after ENABLE is cleared
  and set with ALIGNED (specification, engine control).
- DRC ran without the density rules, and the SRAMs are black boxes in LVS.
- The IHP reference is never placed. Its hold is not judged, and its netlist
  checks read the synthesized netlist through an unplaced DEF.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, synthesis
for both kits with equivalence and early constraint checks, the layout through
placement with the floorplan check, equivalence of the placed netlist, and the
project's own scan, reset and result-stream checks. `make signoff` rebuilds
every stage from a clean checkout to GDS, ECO stage included, and runs the
whole sign-off and the project's checks. `build/` holds all output and is
never committed. A stage is redone when the content of its inputs changes.

You need these installed tools: the machine's `signoff` command, OpenROAD and
OpenSTA, KLayout, Magic and Netgen (which `signoff` runs), Verilator, Python 3
with NumPy, GNU make, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and which
tool runs each step. The PDKs are sky130A and ihp-sg13g2 under `$PDK_ROOT`.
