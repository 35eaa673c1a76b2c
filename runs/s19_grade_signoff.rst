Run s19: whole sign-off of the grade, release 1.3
=================================================

Run s19 signed off the grade's release 1.3 layout, the layout of run g17, in
``build/g100`` with ``make g100-signoff SIGNOFF_FLAGS=--record`` (``signoff run
signoff/mitosis_cre_100.toml -j 8 --record``) at commit f026c56. The layout was
rebuilt there from the tree stage, and its final DEF equals that of run g17
byte for byte (SHA-256 83ee2a46..., as the run's inputs record). The run took
31 minutes and ended SIGNOFF PASS, and it wrote the grade's rows of
``runs/signoff.csv`` again, in place of those of run s18. The verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  bench        16 of 16 items passed, 321 s
    PASS  crossings    9 of 9 items passed, 414 s
    PASS  placement    4 of 4 items passed, 480 s
    PASS  coverage     3 of 3 items passed, 495 s
    PASS  antenna      1 of 1 items passed, 514 s
    PASS  grid         7 of 7 items passed, 547 s
    PASS  electrical   19 of 19 items passed, 610 s
    PASS  parasitics   3 of 3 items passed, 610 s
    PASS  corners      12 of 12 items passed, 612 s
    PASS  slack        45 of 45 items passed, 612 s
    PASS  power        4 of 4 items passed, 613 s
    PASS  rtl          7 of 7 items passed, 628 s
    PASS  routing      6 of 6 items passed, 690 s
    PASS  gatesim      24 of 24 items passed, 702 s
    PASS  macros       11 of 11 items passed, 702 s
    PASS  exceptions   3 of 3 items passed, 717 s
    PASS  clocks       16 of 16 items passed, 718 s
    PASS  constrained  19 of 19 items passed, 718 s
    PASS  sdc          21 of 21 items passed, 718 s
    PASS  ir           2 of 2 items passed, 789 s
    PASS  mutants      2 of 2 items passed, 853 s
    PASS  lvs          11 of 11 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 1699 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mitosis_cre_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The capture port sets the worst functional slacks, all met::

    setup/func/ss_100C_1v60        0.17072 ns, cap_valid to u_ingress.cap_valid_reg$_DFF_P_/D
    output_setup/func/ss_100C_1v60 0.52751 ns, u_ingress.cap_ready_reg$_DFF_PN0_/Q to cap_ready
    hold/func/ff_n40C_1v95         0.035452 ns, cap_data[11] to u_ingress.in_data[11]$_DFFE_PP_/D
    output_hold/func/ff_n40C_1v95  0.1985 ns, u_ingress.cap_ready_reg$_DFF_PN0_/Q to cap_ready

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s19
     - Run s18
     - Run s16 (release 1.2)
   * - Setup slack, func at ss, tt, ff
     - +0.171, +0.815, +1.060 ns
     - +0.159, +0.809, +1.058 ns
     - -0.123, +0.682, +0.981 ns
   * - ``cap_ready`` setup at ss
     - +0.528 ns
     - +0.384 ns
     - +0.000 ns
   * - Setup slack, shift at ss
     - +1.592 ns
     - +1.373 ns
     - +1.599 ns
   * - Hold slack, func and shift at ff
     - +0.035, +0.128 ns
     - +0.028, +0.123 ns
     - +0.032, +0.126 ns
   * - Clock latency (mean at ss), clock skew, port skew
     - 3.621, 0.245, 0.150 ns
     - 3.668, 0.263, 0.162 ns
     - 3.930, 0.339, 0.143 ns
   * - Clock-pin slew at tt
     - 131 ps (limit 150)
     - 130 ps
     - 128 ps
   * - Synthesized cells, logic cells, registers
     - 41,657, 41,336, 6,539
     - the same
     - 41,443, 41,140, 6,538
   * - Placed cells, utilization
     - 48,885, 46.54 %
     - 49,395, 46.62 %
     - 48,463, 46.57 %
   * - Power in the workload at 100 MHz (estimate)
     - 111.0 mW
     - 111.4 mW
     - 111.5 mW
   * - Static drop (estimate)
     - 0.291 % (5.24 mV)
     - 0.292 %
     - 0.288 %
   * - Coverage, lines and branches
     - 99.4 %, 99.3 %
     - the same
     - the same
   * - Mutants, all and control (probe bench included)
     - 96.7 %, 95.0 %
     - the same
     - the same
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The power and drop figures rest on the SRAMs' typical-only views and the
3 mW per macro of the specification. Nothing else ran in the main build
during this run. The thinnest margin is hold at ff on the capture inputs,
+0.035 ns at sign-off against +0.052 ns on the flow's own timing (run g17).

Project checks and survey
-------------------------

``make g100-checks`` then passed every check on this layout, the hand-off
constraints check included (setup within 1.3 ps and hold within 0.1 ps of the
figures above, after ``make handoff-references``), and each bad case failed as
it must. ``make g100-ihp-checks`` passed on the grade's IHP reference. The
project's timing survey (``scripts/timing_survey.tcl``) read this layout with
the sign-off's ss wires: func WNS +0.171 ns, no failing endpoint, so
``cap_ready`` is positive there too. The capture-path report on the flow's own
wires gives ``cap_ready`` +0.255 ns at ss and +0.084 ns at ff.
