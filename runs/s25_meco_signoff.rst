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

Capture port after the change
-----------------------------

The capture-path report of the change's final layout (``make
meco-capture-paths``, in ``make meco-checks``) beside the sign-off's hold
at ff, written by ``scripts/capture_hold_table.py``. The 30 capture nets were
held as fixed wiring while the change routed; their figures move by at most
1 ps from the base's (run s24), through the extraction of the new wires
nearby::

    input           flow_ns signoff_ns  gap_ps
    cap_data[16]      0.064     0.0431    20.9
    cap_data[4]       0.064     0.0444    19.6
    cap_data[22]      0.067     0.0450    22.0
    cap_data[9]       0.066     0.0455    20.5
    cap_data[18]      0.068     0.0458    22.2
    cap_data[0]       0.068     0.0465    21.5
    cap_data[8]       0.068     0.0466    21.4
    cap_data[10]      0.069     0.0468    22.2
    cap_data[23]      0.066     0.0471    18.9
    cap_data[7]       0.069     0.0475    21.5
    cap_data[26]      0.068     0.0477    20.3
    cap_data[20]      0.068     0.0490    19.0
    cap_data[15]      0.069     0.0492    19.8
    cap_data[5]       0.069     0.0492    19.8
    cap_data[17]      0.070     0.0496    20.4
    cap_data[13]      0.073     0.0501    22.9
    cap_data[14]      0.070     0.0515    18.5
    cap_data[1]       0.073     0.0517    21.3
    cap_data[2]       0.075     0.0529    22.1
    cap_data[21]      0.075     0.0529    22.1
    cap_data[25]      0.073     0.0532    19.8
    cap_data[27]      0.074     0.0535    20.5
    cap_data[24]      0.073     0.0541    18.9
    cap_data[28]      0.077     0.0554    21.6
    cap_valid         0.069     0.0629     6.1
    cap_data[11]      0.119     0.0974    21.6
    cap_data[12]      0.121     0.0987    22.3
    cap_data[19]      0.122     0.0994    22.6
    cap_data[3]       0.122     0.1005    21.5
    cap_data[6]       0.124     0.1017    22.3
    worst sign-off hold 0.0431 ns, worst flow hold 0.064 ns, gap 6.1 to 22.9 ps

``make -k meco-checks meco-ihp-checks`` passed every check of the grade on
this layout after the slew report was added: the final-netlist proof against
the patched RTL, the floorplan check with its spare items, the clock-gating
check, the SRAM address slew (140 pins, worst 0.0378 ns), the hand-off
constraints and models, the abstract, the scan flush of 8 chains of 6,603
flops, the result streams against the change's own IHP netlist and the
capture-path report, with every bad case failing as it must. The change's IHP
reference passed the sign-off's function and logic groups (10 checks) and its
early check (4 checks) in ``make meco-ihp-checks``.
