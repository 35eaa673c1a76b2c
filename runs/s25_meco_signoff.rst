Run s25: whole sign-off of the CLEAR change
===========================================

Run s25 signed off release 1.4's CLEAR change, level
``mitosis_cre_100_meco``, in a clean clone at commit 51bd451 with ``make
meco-signoff SIGNOFF_FLAGS=--record`` (``signoff run
signoff/mitosis_cre_100_meco.toml -j 8 --record``), on the base of run s24 and
the layout that ``make meco-layout`` wrote there (run record m01). It took
36 minutes and added the level's rows to ``runs/signoff.csv``. The verdict
lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 451 s
    PASS  bench        16 of 16 items passed, 558 s
    PASS  frozen       8 of 8 items passed, 578 s
    PASS  antenna      1 of 1 items passed, 774 s
    PASS  placement    4 of 4 items passed, 837 s
    PASS  parasitics   3 of 3 items passed, 1100 s
    PASS  electrical   19 of 19 items passed, 1100 s
    PASS  corners      12 of 12 items passed, 1101 s
    PASS  slack        45 of 45 items passed, 1101 s
    PASS  grid         7 of 7 items passed, 1146 s
    PASS  coverage     3 of 3 items passed, 1156 s
    PASS  crossings    9 of 9 items passed, 1192 s
    PASS  rtl          7 of 7 items passed, 1231 s
    PASS  clocks       16 of 16 items passed, 1248 s
    PASS  constrained  19 of 19 items passed, 1248 s
    PASS  exceptions   3 of 3 items passed, 1248 s
    PASS  sdc          21 of 21 items passed, 1248 s
    PASS  power        4 of 4 items passed, 1321 s
    PASS  macros       11 of 11 items passed, 1374 s
    PASS  gatesim      24 of 24 items passed, 1448 s
    PASS  ir           2 of 2 items passed, 1508 s
    PASS  routing      6 of 6 items passed, 1558 s
    PASS  mutants      2 of 2 items passed, 1702 s
    PASS  lvs          11 of 11 items passed, 1725 s
    PASS  drc          3 of 3 items passed, 2161 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mitosis_cre_100_meco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen group compares the final layout with the base's final DEF:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ports, pins, pin order, outline
     - 0 changes each
   * - base layers (every cell and fill cell in its place)
     - 0 changes
   * - clock tree (its cells, places and sinks)
     - 0 changes
   * - met5 and via4
     - 0 changes each
   * - cells added, moved, removed, resized
     - 0, 0, 0, 0 (goals 0)
   * - nets rerouted
     - 80 (goal at most 90, twice the estimate of 45)

The final netlist is proved equal to the patched RTL's synthesized netlist
(95 of 95 outputs, 6,539 of 6,539 registers with their clocks and resets, 468
macro inputs). The bench passes its twelve runs on the patched RTL, the
``clear`` and ``first_error`` runs with the CLEAR tests of release 1.4,
and on the synthesized and final netlists from three random starts and from
all ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s25 (change)
     - Run s24 (base)
   * - Setup slack, func at ss, tt, ff
     - +0.050, +0.759, +1.017 ns (``cap_data[6]``)
     - +0.049, +0.759, +1.017 ns
   * - ``cap_ready`` setup at ss
     - +0.539 ns
     - +0.539 ns
   * - Setup slack, shift at ss
     - +1.572 ns (``rst_n`` through the new OR2 to the ingress gate)
     - +2.277 ns
   * - Hold slack, func and shift at ff
     - +0.043, +0.096 ns
     - +0.043, +0.096 ns
   * - Clock latency (mean at ss), clock skew, port skew
     - 3.765, 0.383, 0.197 ns
     - 3.764, 0.383, 0.197 ns
   * - Synthesized cells (logic)
     - 41,720 (41,420)
     - 41,657 (41,336)
   * - Power (estimate), static drop (estimate)
     - 112.5 mW, 0.293 %
     - 112.5 mW, 0.293 %
   * - Coverage, lines and branches
     - 99.4 %, 99.3 %
     - 99.4 %, 99.3 %
   * - Mutants, all and control
     - 96.7 %, 95.0 %
     - 96.7 %, 95.0 %
   * - DRC, router violations
     - 0, 0
     - 0, 0

The synthesized cell count is that of the patched RTL; the layout holds the
base's cells, with 28 spares connected.

Earlier tries
-------------

Run s22 signed off the change on the first base (run s21) and failed its
design check: the bench then listed 17 runs, and the sign-off allows twelve.
The 1.4 tests moved into the grade's ``clear`` and ``first_error`` runs.
Run s23 repeated it and was stopped when the capture hold trigger changed
the base. Two earlier starts of s22 ended before the sign-off itself: the
first was stopped because the change's layout stage ran with the top level's
constraints (fixed by target variables in meco/meco.mk), and the second
stopped at the hand-off, because the copy's stream was held by the rule that
guards the copy's layout files (fixed there too).

The project's checks of the change (``make meco-checks``) then failed only
on the SRAM address slew check, because the change's final session wrote no
slew report. The session writes it since commit fd0f675; the layout stage was
run again there and gave a final DEF and netlist identical to those of this
run (SHA-256 3c7a7f3c... and 91b7450a...), and the checks were run again on
it.
