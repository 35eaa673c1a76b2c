Run s20: release run of 1.3
===========================

Run s20 was the release run of release 1.3: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 52a60ca, beside the
locked limits, with an empty environment and ``HOME``. It rebuilt the three
sky130 levels and the IHP references from the sources in 158 minutes, ran
every sign-off and every project check at each level, and ended with exit
status 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under ``--release``
     - Setup func / shift at ss
     - Hold at ff
     - Final DEF
   * - 1.0
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +1.0568 / +2.4026 ns
     - +0.1240 ns
     - equal to the s17 build
   * - 1.1
     - SIGNOFF PASS, 31 checks, record 16 of 16
     - +1.0568 / +2.3993 ns
     - +0.1261 ns
     - equal to the s17 build
   * - 100 MHz grade
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +0.1707 / +1.5916 ns
     - +0.0355 ns
     - equal to run s19 (SHA-256 83ee2a46...)

The 1.0 and 1.1 figures equal those of run s13 (38,666 cells, 46.50 % and
46.52 %, 92.69 and 92.72 mW, clock skew 0.215 and 0.216 ns, port skew 0.116
and 0.115 ns). ``make release-identity`` found the 1.0 and 1.1 synthesized,
final and IHP netlists and final DEFs equal, byte for byte, to those of the
build in which run s17 found the DEFs unchanged (8 of 8 files), and its bad
case failed as it must. The grade's figures equal those of run s19 (41,657
cells, 46.54 %, 111.0 mW, clock skew 0.245 ns, port skew 0.150 ns). The IHP
references of 1.0, 1.1 and the grade passed their function, logic and early
checks (the grade's: 55,270 cells by the sign-off's count).

Every project check passed at every level: ``own-checks`` (1.0),
``eco-checks`` (1.1) and ``g100-checks`` with ``g100-ihp-checks`` (the grade),
and the log holds 60 lines of bad cases failing as they must. On the grade the
hand-off constraints check read 1.3 ps and 0.1 ps from the sign-off figures at
ss and ff, the result streams were cycle-identical with the grade's own and
the 1.1 IHP netlists, and the scan flush passed on 8 chains of 6,539 flops.

The grade's verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  crossings    9 of 9 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  antenna      1 of 1 items passed, 208 s
    PASS  grid         7 of 7 items passed, 240 s
    PASS  placement    4 of 4 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  parasitics   3 of 3 items passed, 387 s
    PASS  electrical   19 of 19 items passed, 390 s
    PASS  slack        45 of 45 items passed, 393 s
    PASS  corners      12 of 12 items passed, 393 s
    PASS  macros       11 of 11 items passed, 468 s
    PASS  power        4 of 4 items passed, 552 s
    PASS  routing      6 of 6 items passed, 565 s
    PASS  constrained  19 of 19 items passed, 583 s
    PASS  clocks       16 of 16 items passed, 583 s
    PASS  exceptions   3 of 3 items passed, 583 s
    PASS  sdc          21 of 21 items passed, 584 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  rtl          7 of 7 items passed, 642 s
    PASS  ir           2 of 2 items passed, 670 s
    PASS  mutants      2 of 2 items passed, 711 s
    PASS  lvs          11 of 11 items passed, 953 s
    PASS  drc          3 of 3 items passed, 1677 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mitosis_cre_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
