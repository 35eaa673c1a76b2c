Run s16: whole sign-off of the 100 MHz grade
============================================

Run s16 signed off the grade's release layout (run g10) in ``build/g100`` with
``signoff run signoff/mitosis_cre_100.toml -j 8 --record --out
build/g100/signoff/mitosis_cre``, at commit bae3b3a (sources and flow as in
d7a6eed, which added only the recorded figures). It took 35 minutes and ended
SIGNOFF OPEN: 28 checks passed, the slack check is open on the one item that
``signoff/pending`` lists, and the record rows of ``runs/signoff.csv`` for the
grade were written. The verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  crossings    9 of 9 items passed, 217 s
    PASS  bench        16 of 16 items passed, 340 s
    PASS  placement    4 of 4 items passed, 356 s
    PASS  grid         7 of 7 items passed, 479 s
    PASS  antenna      1 of 1 items passed, 510 s
    PASS  parasitics   3 of 3 items passed, 549 s
    PASS  electrical   19 of 19 items passed, 551 s
    PASS  corners      12 of 12 items passed, 553 s
    OPEN  slack        44 of 45 items passed, 553 s
    PASS  coverage     3 of 3 items passed, 614 s
    PASS  routing      6 of 6 items passed, 765 s
    PASS  macros       11 of 11 items passed, 793 s
    PASS  constrained  19 of 19 items passed, 794 s
    PASS  clocks       16 of 16 items passed, 794 s
    PASS  exceptions   3 of 3 items passed, 794 s
    PASS  sdc          21 of 21 items passed, 795 s
    PASS  gatesim      24 of 24 items passed, 822 s
    PASS  power        4 of 4 items passed, 826 s
    PASS  rtl          7 of 7 items passed, 890 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  lvs          11 of 11 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 1985 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mitosis_cre_100 (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The open item::

    fail setup/func/ss_100C_1v60: -0.12323 ns (at least 0), cap_valid to
    u_ingress.in_data[9]$_DFFE_PP_/D; 30 of 13483 endpoints miss, by 2.658 ns in all

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s16
   * - Setup slack, func at ss, tt, ff
     - -0.123, +0.682, +0.981 ns
   * - Setup slack, shift at ss
     - +1.599 ns
   * - Hold slack, func and shift at ff
     - +0.032, +0.126 ns
   * - Clock latency (mean at ss), clock skew, port skew
     - 3.930, 0.339, 0.143 ns
   * - Clock-pin slew at tt
     - 128 ps (limit 150)
   * - Synthesized cells, logic cells, placed cells
     - 41,443, 41,140, 48,463
   * - Utilization, sign-off's figure
     - 46.57 %
   * - Power in the workload at 100 MHz (estimate)
     - 111.5 mW
   * - Static drop, VDD and VSS (estimate)
     - 0.288 % (5.18 mV), 0.285 %
   * - Coverage, lines and branches
     - 99.4 %, 99.3 %
   * - Mutants, all and control (probe bench included)
     - 96.7 %, 95.0 %
   * - DRC, router violations
     - 0, 0

Every failing endpoint is a capture register (29 ``in_data`` and
``in_valid``), reached from ``cap_valid`` or ``cap_data``. The project's
timing survey (``scripts/timing_survey.tcl``) read the same layout with the
sign-off's ss wires after the run: 30 capture registers at -0.124 ns worst,
and ``cap_ready`` at -0.001 ns, which the sign-off's own timing reads as met.
The two sessions read the port budgets in a different order, and the cap_ready
output is 1 ps from zero in either, so it belongs with the open capture port. The power estimate rests on
the SRAMs' typical-only views and the 3 mW per macro of the specification,
and grows from 92.7 mW at 80 MHz about in step with the clock.

Project checks
--------------

``make g100-checks`` ran on the same layout: the final-netlist proof
(EQUIVALENT), the floorplan check (30 of 30 items, chains 817 to 818 flops,
placed utilization 46.36 %) and its moved-macro case, clock gating (ingress
200 of 200, register bridge 116 of 151), SRAM address slew (worst 0.0375 ns),
four-state reset, abstract checks and the comparison with the 1.1 abstract,
the block models (776 arcs within 20 ps at ss, tt and ff), worst paths, the
scan flush of 8 chains and the result streams against the 1.1 IHP netlist all
passed, and each bad case failed as it must. The hand-off SDC check needs the
sign-off's report, so it ran after run s16 and passed within 1 ps at every
mode and corner.

The pictures ``doc/images/mitosis_cre_100_final.png`` and
``congestion_groute_100.png`` come from ``make g100-doc-images`` on this
layout.
