=====================================
s10: release bars on the 1.0 layout
=====================================

Run s10 repeated the whole sign-off of the release 1.0 layout (the build of
run s09, commit a83600d, whose sources equal those of 15b61ea) with
``--release``, so that the release bars were judged and nothing could stand
open. Release 1.0 itself had been signed off without that flag.

::

    signoff run signoff/mitosis_cre.toml -j 8 --release --out build/signoff/release_probe
    SIGNOFF PASS mitosis_cre: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the probe bench does not count, so coverage and mutants are
judged on the main bench alone. Both meet their bars.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bar
     - Limit
     - Main bench alone
   * - Lines, branches covered
     - 90 %, 90 %
     - 99.4 %, 99.3 %
   * - Mutants over all modules
     - 85 %
     - 96.7 % (29 of 30)
   * - Mutants in control logic
     - 70 %
     - 80.0 % (16 of 20)

The record check compared all 16 figures with ``runs/signoff.csv`` and
passed, and every figure equals that of run s09 (setup +1.0568 ns, hold
+0.1240 ns, 38,666 cells, 92.69 mW, round 33,614 cycles). Nothing was left
to fix, so the release run of 1.1 takes ``--release`` for both levels.
