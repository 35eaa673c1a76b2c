===========================
s13: release 1.1 sign-off
===========================

Run s13 is the release run of 1.1: a clean clone of commit bf1c760 in an
empty environment with an empty home folder, then

::

    make signoff SIGNOFF_FLAGS=--release

which rebuilt the 1.0 layout from the sources, signed it off, ran the 1.0
project checks, applied the 1.1 change to the new 1.0 database, signed off
the 1.1 level and its IHP reference, and ran the same project checks on it.

::

    SIGNOFF PASS mitosis_cre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mitosis_cre_eco: 31 passed; not applicable: rebuilt, levels, faults

The sign-off command refused ``--release --record`` together ("CI and
releases compare figures with the record; write it in a run of your own"), so
a first attempt stopped at once and the run was started again with
``--release`` alone. The record check then compared every figure of each
level with ``runs/signoff.csv``: the 1.0 rows from run s08 and the 1.1 rows
from run s12. Both passed, 16 of 16.

The 1.0 level's figures equal those of run s09: setup +1.0568 ns (func) and
+2.4026 ns (shift) at ss, hold +0.1240 ns at ff, 38,666 synthesized cells,
46.50 % utilization, 92.69 mW, round 33,614 cycles. The 1.1 figures are in the
run record *e01: FIRST_ERROR as an ECO on the 1.0 layout*.

At a release the bars count the main bench alone: coverage 99.4 % and 99.3 %,
mutants 29 of 30 and 16 of 20 at both levels, above 90, 90, 85 and 70 %. The
IHP references passed the function and logic groups and the early
constraint check at both levels.

The project's checks passed at both levels, and each bad case failed as it
must. At 1.0 the 24 checks of ``make own-checks`` passed, then the scan flush
and the IHP hand-off. At 1.1 ``make eco-checks`` ran the same list in the
patched copy, on the 1.1 layout and views:

::

    Verdict: EQUIVALENT (exit 0)                     final 1.1 netlist against the patched RTL
    check_floorplan: 28 of 28 items hold, 0 do not   chains traced as 814 814 815 815 815 815 825 825
    sram_slew_check: 140 pins, worst 0.0375 ns, limit 0.040 ns
    clock-gating-check: PASS                         ingress 200 of 200, register bridge 116 of 151
    handoff-sdc-check: PASS, func at ss / func at ff / shift at ss / shift at ff
    liberty-check ss: PASS, 774 arcs within 20 ps of flat timing, 2 explained
    scan_shift_check: PASS, 8 chains of 6538 flops shift without loss
    ihp-check: PASS, setup slack 0.575 ns at slow_1p08V_125C
    compare_streams: PASS                            final 1.1 netlist against the 1.1 IHP netlist

The whole run took 93 minutes on 8 threads (``time``: 93m27s).
