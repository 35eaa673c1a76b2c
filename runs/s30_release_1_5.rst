===========================
Run s30: release run of 1.5
===========================

Run s30 was the release run of release 1.5: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit c6cdf4e, beside the
locked limits, with an empty environment and ``HOME``. It rebuilt the six
sky130 levels and the IHP references from the sources, ran every whole
sign-off with ``--release`` and every project check at each level, in three
chains side by side with at most two whole sign-offs at once. It started at
08:41 and took 212 minutes (12,729 s), the chains 12,573 s of it; the CI run
of commit 60d9b5a ran beside it from 10:57 to 11:28. It ended with exit
status 2: every step passed but ``lp-checks``, whose hand-off constraints
check failed in shift (below).

Two earlier starts of the same run were stopped and are not counted. The
first (commit c5e708a, 07:18) was stopped after 30 minutes, when revision B
was given the output hold step. The second (commit f68a5d7, 07:53, three
chains with no limit on whole sign-offs, beside run s29) ran the machine's
47 GB out of memory: the kernel stopped the base's routing check and its make
(``g100-signoff FAILED``) and the routing check of run s29. Run s30 limits
the chains to two whole sign-offs at once (``scripts/signoff_slot.sh``). Read
every 30 s, memory in use peaked at 41 GB while run s29's last checks ran
beside it (to 09:00), at 30 GB from then until the CI run started, and at
37 GB with the CI run beside it; no process was stopped.

.. list-table::
   :header-rows: 1
   :widths: 18 30 13 13 26

   * - Level
     - Verdict under ``--release``
     - Setup func at ss
     - Hold at ff
     - Final DEF
   * - 1.0
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +1.0568 ns
     - +0.1240 ns
     - equal to the s17 build (``release-identity``)
   * - 1.1
     - SIGNOFF PASS, 31 checks, record 16 of 16
     - +1.0568 ns
     - +0.1261 ns
     - equal to the s17 build (``release-identity``)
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
   * - Revision B, 100 MHz
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +0.0770 ns
     - +0.0852 ns
     - equal to run b10 (SHA-256 f5015859...)
   * - Revision B, 80 MHz (``mitosis_cre_lp``)
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +2.4587 ns
     - +0.0852 ns
     - the same layout

::

    SIGNOFF PASS mitosis_cre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mitosis_cre_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mitosis_cre_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mitosis_cre_100_meco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mitosis_cre_100_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mitosis_cre_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 1.0 and 1.1 figures equal those of run s13 (92.69 and 92.72 mW, 38,666
synthesized cells at 1.0). ``make release-identity`` found the 1.0 and 1.1
synthesized, final and IHP netlists and final DEFs equal, byte for byte, to
those of the build in which run s17 found the DEFs unchanged (8 of 8 files),
and its bad case failed as it must. The base's figures equal those of run
s24 (112.52 mW) and the change's those of run s25 (112.53 mW). Revision B at
100 MHz: ``power_mw`` 74.46 mW against the goal of 85 mW, static drop
0.24 %, mean clock latency 3.518 ns, clock skew 0.449 ns, port skew
0.225 ns, 41,613 synthesized and 50,006 placed cells, 46.76 %; shift setup
+2.151 ns and recovery (``rst_n``) +1.927 ns at ss. At 80 MHz: 64.16 mW,
0.19 %.

Project checks
==============

``own-checks`` (1.0), ``eco-checks`` (1.1), ``release-identity``,
``g100-checks``, ``power-base-cases``, ``power-breakdown`` and
``g100-ihp-checks`` (the base), ``meco-checks`` and ``meco-ihp-checks`` (the
change) passed, each with its bad cases. ``make lp-checks`` on revision B
passed every check but one: the final-netlist proof (EQUIVALENT), the
floorplan check (41 of 41), the scan flush (8 chains of 6,619 flops), the
four-state check, the clock-gating check with the memory gates, the SRAM
address slew (worst 0.0376 ns), the abstract, Liberty and IHP hand-off
checks, the capture paths, and the power checks (idle 3.532 mW of Liberty
power, limit 5 mW; every SRAM within 1.00 of its requests, limit 1.10). The
hand-off constraints check passed in func at ss (setup 1.0 ps from the
sign-off's) and at ff (hold 0.1 ps from the sign-off's, where run s27's
layout missed by 4 ps), and FAILED in shift at ss::

    handoff-sdc-check: constrained    FAIL  513 lines from check_setup, first: Warning: There are 512 unconstrained endpoints.
    lp-checks: failed: handoff-sdc-check

The 512 endpoints are revision B's read data flops, which in shift only the
SRAMs reach, whose clocks the memory gates hold still. The check of commit
c6cdf4e faulted every unconstrained endpoint; the run record of run s27 had
not reached the shift files, because the check stops at its first failing
file. Commit 60d9b5a lets the check count, not fault, endpoints that only a
macro reaches whose every clock pin the mode holds at a constant, as the
placement stage's check does, and adds a bad copy without ``scan_in[0]``'s
delays in shift that must still fail. After the run, the clone was brought to
commit 60d9b5a, the revision B copy made again (``make lp-sources``, nothing
rebuilt), and ``handoff-sdc-check`` and its case run in the same build::

    handoff-sdc-check: slack          PASS  setup WNS 0.0760 ns against sign-off 0.0770 ns (setup_slack_func_ss_100C_1v60_ns), 1.0 ps apart, 10 ps allowed
    handoff-sdc-check: slack          PASS  hold WNS 0.0851 ns against sign-off 0.0852 ns (hold_slack_func_ff_n40C_1v95_ns), 0.1 ps apart, 10 ps allowed
    handoff-sdc-check: constrained    PASS  every endpoint constrained, 512 endpoints behind macros whose clocks the mode holds still
    handoff-sdc-check: slack          PASS  setup WNS 1.9261 ns against sign-off 1.9271 ns (setup_slack_shift_ss_100C_1v60_ns), 1.0 ps apart, 10 ps allowed
    handoff-sdc-check: slack          PASS  hold WNS 0.1271 ns against sign-off 0.1271 ns (hold_slack_shift_ff_n40C_1v95_ns), 0.0 ps apart, 10 ps allowed
    handoff-sdc-check-case: the check failed scan_in_free on constrained, as it must

The other four bad copies failed on their items as before. The rest of
``lp-checks`` was not run again at commit 60d9b5a, whose change touches no
other check.

``make lp-ihp-checks`` passed: revision B's IHP reference has no sky130 cell
and +0.835 ns at IHP slow, and passed the sign-off's function and logic
groups and its early check; ``handoff-ihp`` in ``lp-checks`` found its result
streams identical to the final sky130 netlist's.

``make lp-cross-checks`` passed after the chains: revision B's abstract
equals the base's, and its final netlist gives result streams identical,
cycle for cycle, to the 1.4 change's final netlist (1,536 and 512
transfers).

The log holds 102 lines of bad cases failing as they must.
