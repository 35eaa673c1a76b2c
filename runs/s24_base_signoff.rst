Run s24: whole sign-off of the 1.4 base
=======================================

Run s24 signed off the base of release 1.4, the 100 MHz grade with 64
clusters of 15 spares and a tie cell and the capture-port hold trigger at
0.03 ns, in a clean clone at commit 60044ca with ``make g100-signoff
SIGNOFF_FLAGS=--record``. The layout was built there from the floorplan. The
run took 36 minutes (the layout 9 of them) and wrote the grade's rows of
``runs/signoff.csv`` in place of those of run s21. The verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  crossings    9 of 9 items passed, 166 s
    PASS  antenna      1 of 1 items passed, 510 s
    PASS  parasitics   3 of 3 items passed, 543 s
    PASS  electrical   19 of 19 items passed, 544 s
    PASS  corners      12 of 12 items passed, 544 s
    PASS  slack        45 of 45 items passed, 545 s
    PASS  bench        16 of 16 items passed, 634 s
    PASS  coverage     3 of 3 items passed, 635 s
    PASS  placement    4 of 4 items passed, 649 s
    PASS  constrained  19 of 19 items passed, 690 s
    PASS  clocks       16 of 16 items passed, 690 s
    PASS  exceptions   3 of 3 items passed, 690 s
    PASS  sdc          21 of 21 items passed, 690 s
    PASS  grid         7 of 7 items passed, 714 s
    PASS  power        4 of 4 items passed, 775 s
    PASS  gatesim      24 of 24 items passed, 890 s
    PASS  rtl          7 of 7 items passed, 926 s
    PASS  macros       11 of 11 items passed, 942 s
    PASS  routing      6 of 6 items passed, 966 s
    PASS  ir           2 of 2 items passed, 995 s
    PASS  mutants      2 of 2 items passed, 1108 s
    PASS  lvs          11 of 11 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 1964 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mitosis_cre_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

Clock latency and skew are the mean and spread of the register clock pins'
arrivals in the sign-off's func timing at ss. Utilization is the cell and
macro area of the final layout over the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s24 (1.4 base)
     - Run s21 (first base)
     - Run s19 (1.3 grade)
   * - Setup slack, func at ss, tt, ff
     - +0.049, +0.759, +1.017 ns (``cap_data[6]``)
     - +0.175, +0.823, +1.058 ns (``cap_valid``)
     - +0.171, +0.815, +1.060 ns
   * - ``cap_ready`` setup at ss
     - +0.539 ns
     - +0.524 ns
     - +0.528 ns
   * - Setup slack, shift at ss
     - +2.277 ns
     - +2.625 ns
     - +1.592 ns
   * - Hold slack, func and shift at ff
     - +0.043, +0.096 ns
     - +0.037, +0.096 ns
     - +0.035, +0.128 ns
   * - Clock latency (mean at ss), clock skew, port skew
     - 3.764, 0.383, 0.197 ns
     - 3.747, 0.372, 0.186 ns
     - 3.621, 0.245, 0.150 ns
   * - Clock-pin slew at tt
     - 133 ps (limit 150)
     - 131 ps
     - 131 ps
   * - Synthesized cells, logic cells, registers
     - 41,657, 41,336, 6,539
     - the same
     - the same
   * - Placed cells, utilization
     - 49,559 with 1,024 spare cells, 46.89 %
     - 49,742, 46.81 %
     - 48,885, 46.54 %
   * - Scan chains
     - 8 of 825 to 826 flops, 64 spare flops among 6,603
     - the same
     - 8 of 817 to 818
   * - Power in the workload at 100 MHz (estimate)
     - 112.5 mW
     - 112.1 mW
     - 111.0 mW
   * - Static drop (estimate)
     - 0.293 % (5.27 mV)
     - 0.292 %
     - 0.291 %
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

The spares cost 0.35 points of utilization and 1.5 mW. The capture-port
step now delays six inputs at the tree stage (``cap_valid`` and five data
bits whose flow hold was 0.028 to 0.030 ns there), which raised the worst
hold at sign-off from +0.037 to +0.043 ns and took setup on those paths from
+0.175 to +0.049 ns: the capture port's window is narrow at 10 ns, and its
margin now sits on the setup side. The clock skew rose from 0.245 ns (1.3)
to 0.383 ns, set by the correlator's lane 5 branch and not by a spare flop
(the spare flops arrive between 3.56 and 3.87 ns); the tree check and the
port skew limit of 0.5 ns pass. The power and drop figures rest on the
SRAMs' typical-only views.

Capture-port hold at ff
-----------------------

Every capture input's hold on the flow's final timing (``make
capture-paths``) beside the sign-off's, written by
``scripts/capture_hold_table.py``::

    input           flow_ns signoff_ns  gap_ps
    cap_data[16]      0.064     0.0431    20.9
    cap_data[4]       0.065     0.0445    20.5
    cap_data[22]      0.067     0.0451    21.9
    cap_data[9]       0.066     0.0455    20.5
    cap_data[18]      0.068     0.0459    22.2
    cap_data[0]       0.069     0.0466    22.4
    cap_data[8]       0.068     0.0467    21.3
    cap_data[10]      0.070     0.0468    23.2
    cap_data[23]      0.066     0.0471    18.9
    cap_data[7]       0.069     0.0475    21.5
    cap_data[26]      0.069     0.0478    21.2
    cap_data[20]      0.069     0.0490    20.0
    cap_data[15]      0.069     0.0492    19.8
    cap_data[5]       0.070     0.0493    20.7
    cap_data[17]      0.071     0.0497    21.3
    cap_data[13]      0.073     0.0501    22.9
    cap_data[14]      0.071     0.0516    19.4
    cap_data[1]       0.074     0.0518    22.2
    cap_data[2]       0.076     0.0529    23.1
    cap_data[21]      0.075     0.0530    22.0
    cap_data[25]      0.073     0.0533    19.7
    cap_data[27]      0.074     0.0536    20.4
    cap_data[24]      0.074     0.0542    19.8
    cap_data[28]      0.077     0.0554    21.6
    cap_valid         0.070     0.0629     7.1
    cap_data[11]      0.119     0.0975    21.5
    cap_data[12]      0.121     0.0988    22.2
    cap_data[19]      0.122     0.0995    22.5
    cap_data[3]       0.123     0.1006    22.4
    cap_data[6]       0.124     0.1018    22.2
    worst sign-off hold 0.0431 ns, worst flow hold 0.064 ns, gap 7.1 to 23.2 ps

The gap stays within the 23 ps of run s21, so the 0.03 ns trigger keeps
7 ps in hand on this layout too.

Project checks
--------------

``make g100-checks g100-ihp-checks g100-spare-floorplan-case
g100-spare-scan-shift-case`` then passed in the same clone (exit status 0):
the final-netlist proof, the floorplan check with its spare items (64
clusters of the mix, 896 gates dont_touch on their zero nets, 64 spare flops
tied, on the scan_en tree, on a unit's gated clock and on a chain, none in
the keep-out, the farthest flop 643.9 um from a cluster against 700 um), the
clock-gating check with the spare rule, the scan flush of 8 chains of 6,603
flops on the final netlist, the hand-off constraints and models, the IHP
hand-off against the grade's IHP reference and the 1.1 IHP netlist, the
abstract comparison with 1.1, the capture-path report, and every bad case.
``make g100-ingress-proof g100-ingress-proof-case g100-mutants`` then passed
there too: the grade's ingress equals the 1.1 ingress in every cycle from
reset, its bad copy fails with a counterexample, and 6 of 6 mutants of the
capture-port change are caught.
