Run s18: whole sign-off of the grade, release 1.3
=================================================

Run s18 signed off the grade's release 1.3 layout in ``build/g100`` with
``make g100-signoff SIGNOFF_FLAGS=--record`` (``signoff run
signoff/mitosis_cre_100.toml -j 8 --record``) at commit b30965d. The layout
was rebuilt there from synthesis, and its final DEF equals that of run g15 byte
for byte. The run took 33 minutes with the hand-off views and ended SIGNOFF
PASS, and it wrote the grade's rows of ``runs/signoff.csv``. The verdict
lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  crossings    9 of 9 items passed, 138 s
    PASS  bench        16 of 16 items passed, 291 s
    PASS  antenna      1 of 1 items passed, 343 s
    PASS  placement    4 of 4 items passed, 500 s
    PASS  parasitics   3 of 3 items passed, 507 s
    PASS  electrical   19 of 19 items passed, 508 s
    PASS  corners      12 of 12 items passed, 509 s
    PASS  slack        45 of 45 items passed, 511 s
    PASS  grid         7 of 7 items passed, 529 s
    PASS  power        4 of 4 items passed, 591 s
    PASS  macros       11 of 11 items passed, 634 s
    PASS  coverage     3 of 3 items passed, 637 s
    PASS  gatesim      24 of 24 items passed, 642 s
    PASS  clocks       16 of 16 items passed, 658 s
    PASS  constrained  19 of 19 items passed, 658 s
    PASS  exceptions   3 of 3 items passed, 658 s
    PASS  sdc          21 of 21 items passed, 658 s
    PASS  routing      6 of 6 items passed, 699 s
    PASS  rtl          7 of 7 items passed, 710 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  mutants      2 of 2 items passed, 855 s
    PASS  lvs          11 of 11 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1829 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mitosis_cre_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The capture port sets both worst functional slacks, and both are met::

    setup/func/ss_100C_1v60        0.15907 ns, cap_valid to u_ingress.cap_valid_reg$_DFF_P_/D
    output_setup/func/ss_100C_1v60 0.38446 ns, u_ingress.cap_ready_reg$_DFF_PN0_/Q to cap_ready
    hold/func/ff_n40C_1v95         0.028312 ns, cap_data[11] to u_ingress.in_data[11]$_DFFE_PP_/D
    output_hold/func/ff_n40C_1v95  0.25608 ns, u_ingress.cap_ready_reg$_DFF_PN0_/Q to cap_ready

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s18
     - Run s16 (release 1.2)
   * - Setup slack, func at ss, tt, ff
     - +0.159, +0.809, +1.058 ns
     - -0.123, +0.682, +0.981 ns
   * - Setup slack, shift at ss
     - +1.373 ns
     - +1.599 ns
   * - Hold slack, func and shift at ff
     - +0.028, +0.123 ns
     - +0.032, +0.126 ns
   * - Clock latency (mean at ss), clock skew, port skew
     - 3.668, 0.263, 0.162 ns
     - 3.930, 0.339, 0.143 ns
   * - Clock-pin slew at tt
     - 130 ps (limit 150)
     - 128 ps
   * - Synthesized cells, logic cells, registers
     - 41,657, 41,336, 6,539
     - 41,443, 41,140, 6,538
   * - Placed cells, utilization
     - 49,395, 46.62 %
     - 48,463, 46.57 %
   * - Power in the workload at 100 MHz (estimate)
     - 111.4 mW
     - 111.5 mW
   * - Static drop (estimate)
     - 0.292 % (5.25 mV)
     - 0.288 % (5.18 mV)
   * - Coverage, lines and branches
     - 99.4 %, 99.3 %
     - 99.4 %, 99.3 %
   * - Mutants, all and control (probe bench included)
     - 96.7 %, 95.0 %
     - 96.7 %, 95.0 %
   * - DRC, router violations
     - 0, 0
     - 0, 0

The clock latency fell by 0.26 ns because the capture registers no longer
hang behind an added clkbuf_16. The power and drop figures rest on the SRAMs'
typical-only views and the 3 mW per macro of the specification.

The hold margin at ff on the capture inputs is the thinnest figure of the run:
+0.028 ns at sign-off, where the flow's own timing read +0.055 ns on
``cap_data[11]`` (run g15). The capture-port step gives a buffer only below
0.02 ns on the flow's timing, so a layout whose margin read between 0.02 and
about 0.05 ns there could sign off below zero. This is listed open.

While the run was in its gatesim, rtl and mutants checks, a parallel make of
the grade's IHP checks remade the grade's source copy in ``build/g100/src``,
because a document under ``tools/`` had changed. The copied files were the
same, and every check passed. The release run repeats the sign-off from a
clean clone with nothing else running.

After the run
-------------

The grade's project checks (``make g100-checks``) then passed on this layout
except the hand-off constraints check, which failed at func and ss by
36.5 ps: the hand-off views read ``cap_ready`` at +0.123 ns against the
sign-off's reference register, where the sign-off read +0.384 ns (run record
*Runs g11 to g17*, section Run g16). Run g17 clocked ``cap_ready_reg`` early,
and run s19 signed off that layout, which replaces this one. The rows of
``runs/signoff.csv`` that this run wrote were written again by run s19.
