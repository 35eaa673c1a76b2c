Run s17: release run of 1.0, 1.1 and the 100 MHz grade
======================================================

Run s17 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit d7a6eed in ``/work/release``, with an empty environment and home
folder. It rebuilt every level from the sources and took 129 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with ``--release``
     - Project checks
   * - 1.0 (``mitosis_cre``)
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - all passed (``make own-checks``)
   * - 1.1 (``mitosis_cre_eco``)
     - SIGNOFF PASS, 31 checks, record 16 of 16
     - all passed (``make eco-checks``)
   * - 100 MHz grade (``mitosis_cre_100``)
     - SIGNOFF FAIL, 29 passed, slack failed, record 16 of 16
     - all passed (``make g100-checks``)

The release bars allow nothing open, so the grade's pending capture-port
item fails here, where run s16 read it as open::

    FAIL  slack        44 of 45 items passed, 385 s
            fail setup/func/ss_100C_1v60: -0.12323 ns (at least 0), cap_valid to
            u_ingress.in_data[9]$_DFFE_PP_/D; 30 of 13483 endpoints miss, by 2.658 ns in all
    SIGNOFF FAIL mitosis_cre_100 (not signed off): 29 passed; failed: slack; not applicable: frozen,
            rebuilt, levels, faults

``make signoff`` therefore ends with an error after running every step. The
IHP references of 1.0 and 1.1 passed their function, logic and early checks
as before.

The 1.0 and 1.1 figures equal those of run s13: setup +1.0568 ns (func) at
both, +2.4026 and +2.3993 ns (shift), hold +0.1240 and +0.1261 ns, clock skew
0.215 and 0.216 ns, port skew 0.116 and 0.115 ns, 38,666 cells synthesized,
46.50 % and 46.52 % utilization, 92.69 and 92.72 mW (estimate), and at 1.1
69 cells added and 261 nets rerouted. Their final DEF files are identical to
those of the working build, and the grade's final DEF is identical to that of
run g10, which run s16 signed off, so the grade's figures equal those of run
s16 (record check 16 of 16).

Every project check printed its bad case failing as it must (59 such lines in
the log). The grade's checks passed as in run s16, among them the abstract
comparison with the 1.1 abstract, the moved-macro case, the scan flush of 8
chains of 6538 flops and the hand-off SDC check at every mode and corner.
