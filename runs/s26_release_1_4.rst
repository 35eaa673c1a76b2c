Run s26: release run of 1.4
===========================

Run s26 was the release run of release 1.4: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit fd0f675, beside the
locked limits, with an empty environment and ``HOME``. It rebuilt the four
sky130 levels and the IHP references from the sources in 258 minutes, ran
every sign-off and every project check at each level, and ended with exit
status 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under ``--release``
     - Setup func at ss
     - Hold at ff
     - Final DEF
   * - 1.0
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +1.0568 ns
     - +0.1240 ns
     - equal to the s17 build
   * - 1.1
     - SIGNOFF PASS, 31 checks, record 16 of 16
     - +1.0568 ns
     - +0.1261 ns
     - equal to the s17 build
   * - 1.4 base
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +0.0494 ns
     - +0.0431 ns
     - equal to run s24 (SHA-256 57b0b483...)
   * - 1.4 change
     - SIGNOFF PASS, 31 checks, record 16 of 16
     - +0.0497 ns
     - +0.0431 ns
     - equal to run s25 (SHA-256 3c7a7f3c...)

The 1.0 and 1.1 figures equal those of run s13 (92.69 and 92.72 mW, 38,666
synthesized cells at 1.0). ``make release-identity`` found the 1.0 and 1.1
synthesized, final and IHP netlists and final DEFs equal, byte for byte, to
those of the build in which run s17 found the DEFs unchanged (8 of 8 files),
and its bad case failed as it must. The base's figures equal those of run s24
(112.5 mW). The change's
figures equal those of run s25: its frozen group found the ports, pins, pin
order, outline, base layers, clock tree, met5 and via4 unchanged, and its
goals read 0 cells added, moved, removed and resized and 80 nets rerouted
(goal 90).

Every project check passed at every level: ``own-checks`` (1.0),
``eco-checks`` (1.1), ``release-identity``, ``g100-checks`` and
``g100-ihp-checks`` (the base) and ``meco-checks`` (the change, its
capture-path report and scan flush of 8 chains of 6,603 flops included), and
the IHP references of 1.0, 1.1 and the base passed their function, logic and
early checks, the change's included. The log holds 79 lines of bad cases failing as they must.
