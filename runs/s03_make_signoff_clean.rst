Run s03: make signoff from a clean checkout
===========================================

``make signoff`` ran in a fresh clone of commit bb5d6db with an empty build
folder and an empty home folder. It rebuilt synthesis, the layout to GDS with
the ECO stage, then stopped at the hand-off views because their folder did not
exist yet. That was fixed in commit d51f630, and the same command, run again
in the same clone after pulling the fix, went on from the stored stages
(nothing before the hand-off was redone, since no input content had changed)
and ended with exit 0::

  SIGNOFF PASS mitosis_cre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PARTIAL mitosis_cre_ihp (not signed off): 10 passed; ...   (function and logic)
  SIGNOFF PARTIAL mitosis_cre_ihp (not signed off): 4 passed; ...    (early, on the netlist)
  8 passed, 0 failed                                                  (project checks)
  scan_shift_check: PASS, 8 chains of 6516 flops shift without loss
  compare_streams: PASS                                               (final sky130 against IHP netlist)

The record check compared 16 figures with ``runs/signoff.csv`` from run s02
and found all within 2 %: every figure came out equal (setup +0.679 ns, hold
+0.105 ns, 46.31 % utilization, 93.5 mW, 0.25 % drop), so the layout rebuilds
exactly from the committed files.

The IHP runs checked the function and logic groups on the synthesized
netlist, whose netlist checks read it through an unplaced DEF, and the early
check of its constraints. The project checks were the floorplan check, the
clock report, the SRAM address slew check at 0.06 ns and its bad case, the
IHP netlist check and timing, the four-state reset check on the RTL and the
synthesized netlist and its bad case, the scan shift on the final netlist
with its two bad cases, and the result-stream comparison with its bad case.
