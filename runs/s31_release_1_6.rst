=========================================
s31 to s34: sign-off of release 1.6
=========================================

Revision B of release 1.6 (layout b12, final DEF SHA-256 81f0227f...) was
signed off in the main build, at 100 MHz as level ``mitosis_cre_100_lp`` and
at 80 MHz against the 1.0 limits as level ``mitosis_cre_lp``. The project's
checks ran on the same layout. Two earlier starts of s31 and s32 were stopped
by hand when the bench patch changed under them, and they wrote nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 16 26 50

   * - Run
     - Commit
     - Command
     - Verdict
   * - s31
     - e71c840
     - ``make lp-signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF FAIL, 28 checks passed, gatesim failed (below); wrote the
       rows of ``mitosis_cre_100_lp`` in ``runs/signoff.csv``
   * - s32
     - 16126b7
     - ``make lp-signoff-80 SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 29 checks; wrote the rows of ``mitosis_cre_lp``
   * - s33
     - 16126b7
     - ``make lp-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS under ``--release``, 30 checks, record check against
       the rows of s31
   * - s34
     - 16126b7
     - ``make lp-signoff-80 SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS under ``--release``, 30 checks, record check against
       the rows of s32

Run s31 failed its gate-level check on the ``drain`` run alone:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 2900 s
     fail synth/test=drain: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 misses
     MISS ring of 32, B 6 behind A and 26 ahead: B  read of 425 returned 68068a25, expected 00000000

The new ``core_frames`` test read a word of reference sequence 0, which the
``drain`` run never writes, and the gate-level runs fill the memories at
random. Commit 16126b7 reads a word of sequence 1 instead (run record r08).
The layout and every other figure are unchanged, and s33 gave the same
figures as s31 to the last digit.

.. list-table:: Figures of s33 (100 MHz) and s32 (80 MHz), estimates where SRAM views enter
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - s33
     - s32
   * - Setup slack, func at ss
     - +0.0758 ns (``cap_data[23]``)
     - +2.3151 ns (``scan_in[7]``)
   * - Hold slack, func at ff
     - +0.0612 ns (``cap_valid``)
     - +0.0612 ns
   * - Shift setup, recovery from ``rst_n``
     - +2.3718, +2.4307 ns
     - the same
   * - ``cap_ready``: output hold at ff, output setup at ss
     - +0.2317, +0.4722 ns
     - +0.2317, +2.9722 ns
   * - Power with the allowance, clock power
     - 75.06 mW, 9.49 mW
     - 64.64 mW, 7.56 mW
   * - Static IR drop
     - 0.241 % (4.34 mV)
     - 0.196 % (3.53 mV)
   * - Clock latency, skew, port skew at ss
     - 3.761, 0.426, 0.224 ns
     - the same
   * - Cells synthesized, logic, placed; utilization
     - 41,679, 41,345, 50,040; 46.75 %
     - the same
   * - Coverage, lines and branches
     - 99.39 %, 99.34 %
     - the same
   * - Mutants, all and control
     - 29 of 30, 16 of 20 (the bench alone, as ``--release`` counts)
     - 29 of 30, 19 of 20 (with the probe bench)

Project checks
==============

.. list-table:: Project checks on the layout of b12 at commit 16126b7
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make lp-checks``
     - Every check and bad case passed, after the 100 MHz sign-off of s33
       had written its report: final netlist equal to the RTL (equivalence
       job), floorplan 41 of 41 items, scan flush through 8 chains of 827 or
       828 flops (6,619), four-state check, clock gating of every SRAM clock
       pin and read data flop, SRAM address slew, abstract, hand-off
       constraints within 1.3 ps of the sign-off's worst slack in func and
       shift at ss and ff (512 endpoints behind stopped macros counted in
       shift), Liberty models within 20 ps of flat timing on 776 arcs, worst
       paths, the IHP hand-off, the capture-port paths, idle Liberty power
       3.735 mW (limit 5, 3.319 mW of it the tree) and every SRAM within 1.00
       of its requests
   * - ``make lp-ihp-checks``
     - No sky130 cell, +0.518 ns at IHP slow; the sign-off's function and
       logic groups passed (bench 16 of 16, gatesim 24 of 24, coverage,
       mutants, equivalence) and the early check passed
   * - ``make lp-cross-checks``
     - Abstract equal to the base's in outline and pins; result streams
       identical to the 1.4 change's final netlist, cycle for cycle (1,536
       and 512 transfers); both bad cases failed as they must

A first pass of ``make lp-checks`` ran before any sign-off report of the
layout existed and beside a refresh of the source copy, which removed its
working folder. Its hand-off checks failed for want of the report, and its
Liberty check for want of the folder. The pass above ran afterwards. The
project's power report reads 72.97 mW with the allowance in the workload,
with the SRAM clock pins at 6.75 mW and the clock tree and gates at
9.50 mW.

What was not run
================

- 1.0 and 1.1 were not rebuilt in release 1.6. The base and the change were
  rebuilt from the floorplan in the main build with the 1.6 flow and gave
  the final DEFs of runs s24 and s25 again (57b0b483... and 3c7a7f3c...),
  but they were not signed off again.
- No release run from a clean clone covered all levels in release 1.6. The
  sign-offs above ran in the main build; CI passed 77 of 77 steps on a clean
  clone of commit 16126b7.
