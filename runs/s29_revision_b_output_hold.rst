==============================================================
s29: revision B with the output hold step, sign-off at 100 MHz
==============================================================

Run s29 was the whole sign-off of revision B, level ``mitosis_cre_100_lp``,
with ``make lp-signoff SIGNOFF_FLAGS=--record`` in the working build, on the
layout of run b10 (final DEF SHA-256 f5015859..., one buffer more than the
layout of run s27) at the sources of commit f68a5d7. It ran beside the first
release run of 1.5, which was stopped. Four whole sign-offs at once ran the
machine's 47 GB out of memory: the kernel's log shows the rule session of
this run's routing check killed (exit -9 below), as it was the base's in the
release run. The verdict is
therefore SIGNOFF FAIL on ``routing`` alone (5 of 6 items, the sixth an error
of the stopped session, not a finding); the other 28 checks passed, and the
run wrote the level's rows of ``runs/signoff.csv``. The routing check was not
run again here: the release run signs the same layout off whole. Every power
figure rests on the SRAMs' typical-only views and is an estimate.

::

    ERROR routing      5 of 6 items passed, 2108 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 371 STEP 5285 ;; see .../routing/tile37.log
    PASS  slack        42 of 42 items passed, 2726 s
    PASS  drc          3 of 3 items passed, 3740 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_round_cycles=33614 synth_cells=41613 power_mw=74.458
             period_ns=10 setup_slack_ns=0.077036 hold_slack_ns=0.085162
    SIGNOFF FAIL mitosis_cre_100_lp (not signed off): 28 passed; failed: routing

Against run s27
===============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run s27
     - Run s29
   * - Setup slack, func at ss
     - +0.077036 ns
     - +0.077036 ns
   * - Hold slack at ff
     - +0.085196 ns
     - +0.085162 ns
   * - ``cap_ready``, output hold at ff (sign-off's report)
     - +0.1357 ns
     - +0.2022 ns
   * - ``cap_ready``, output setup at ss (sign-off's report)
     - +0.7405 ns
     - +0.5599 ns
   * - Placed cells
     - 50,005
     - 50,006
   * - Power in the workload, with the allowance
     - 74.46 mW
     - 74.46 mW
   * - Setup slack, shift at ss; clock latency, skew, port skew
     - +1.927; 3.518, 0.449, 0.225 ns
     - the same

The reference register of the port budgets is the same read data flop,
``u_cap_mem1/rdata1_reg[23]``. The hand-off constraints check on this layout
is in run record h01.
