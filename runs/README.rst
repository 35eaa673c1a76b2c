====
Runs
====

Each run that decided something has a record in this folder. Setup figures
are at ss_100C_1v60 and hold figures at ff_n40C_1v95, in ns, in the
functional mode unless noted. Placement figures are estimates with ideal
clocks. Every slack through an SRAM rests on its typical-only view and is an
estimate. ``signoff.csv`` holds the figures of the last recorded sign-off
(run s08 for the 1.0 level, equal in runs s09 and s13, run s12 for the 1.1
level, run s24 for the base of release 1.4, level ``mitosis_cre_100``, and
run s25 for its change, level ``mitosis_cre_100_meco``, run s31 for revision B
of release 1.6 at 100 MHz, level ``mitosis_cre_100_lp``, and run s32 for it at
80 MHz, level ``mitosis_cre_lp``),
against which the sign-off's record check
compares later runs.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 9 9 9 12 8 17

   * - Run
     - Commit (RTL / flow)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - 4f18b96
     - synthesis, LANES 7, 8, 9
     - +0.197
     - 0
     - n/a
     - n/a
     - n/a
     - 38,778 cells
   * - r02
     - 3253842
     - testbench, four-state
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 of 10 runs passed
   * - r03
     - 3253842 / 16384b8
     - placement
     - -0.106
     - -0.146
     - not repaired
     - n/a
     - n/a
     - 45.73 % utilization
   * - r04
     - 4b1333f / c785255
     - routed, ECO, GDS
     - +0.310
     - 0
     - +0.106
     - 0 real tracks (28 edges over adjusted capacity)
     - 0 router
     - 2,594,401 um2 design area
   * - s01
     - 4b1333f / c785255
     - whole sign-off, FAIL
     - +0.719
     - 0
     - +0.078
     - 0
     - 0
     - 449,616 um2 cells, 45.97 % utilization
   * - s02
     - 4b1333f / a344716
     - whole sign-off, PASS
     - +0.679
     - 0
     - +0.105
     - 0
     - 0
     - 468,944 um2 cells, 46.31 % utilization
   * - s03
     - 4b1333f / d51f630
     - make signoff, clean clone, PASS
     - +0.679
     - 0
     - +0.105
     - 0
     - 0
     - equal to s02
   * - r05
     - 677db82
     - testbench, framing after reset
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 runs passed
   * - s04
     - 677db82 / 3175fe7
     - whole sign-off, PASS
     - +0.889
     - 0
     - +0.120
     - 0
     - 0
     - 471,554 um2 cells, 46.36 % utilization
   * - r06
     - 677db82 / 3175fe7
     - equivalence of the final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every point proved, bad copy failed
   * - s05
     - 677db82 / 3175fe7
     - worst paths of the s04 layout
     - +0.889
     - 0
     - +0.120
     - n/a
     - n/a
     - 5 paths per mode and corner
   * - r07
     - 677db82 / b9f8091
     - probe bench, mutants, gate-level runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 29 of 30, 19 of 20
   * - s06
     - 677db82 / 4ad16a8
     - routed, ECO, GDS; sign-off slack and electrical, PASS
     - +1.057
     - 0
     - +0.124
     - 0 real tracks (88 edges over adjusted capacity)
     - 0 router
     - 46.50 % utilization
   * - s07
     - 677db82 / bd22a6b
     - whole sign-off, PASS; model check failed, then passed at 1f7bd9a
     - +1.057
     - 0
     - +0.124
     - 0
     - 0
     - 477,502 um2 cells, 46.50 % utilization
   * - s08
     - 677db82 / 1f7bd9a
     - release candidate, make signoff, clean clone, PASS
     - +1.057
     - 0
     - +0.124
     - 0
     - 0
     - 477,502 um2 cells, 46.50 % utilization
   * - s09
     - 677db82 / 15b61ea
     - release 1.0, make signoff, clean clone, PASS
     - +1.057
     - 0
     - +0.124
     - 0
     - 0
     - 477,502 um2 cells, 46.50 % utilization
   * - s10
     - 677db82 / a83600d
     - 1.0 layout, whole sign-off with --release, PASS
     - +1.057
     - 0
     - +0.124
     - 0
     - 0
     - 477,502 um2 cells, 46.50 % utilization
   * - e01
     - 1.1 patch / 62e5743 to bf1c760
     - 1.1 ECO stage on the 1.0 database, six runs
     - +0.888 (stage)
     - 0
     - +0.135 (stage)
     - n/a
     - 0 router
     - 68 to 69 cells added
   * - s11
     - 1.1 patch / de9dad9
     - 1.1 level, whole sign-off, FAIL on record only
     - +1.057
     - 0
     - +0.126
     - 0
     - 0
     - 68 cells added, 259 nets rerouted
   * - s12
     - 1.1 patch / a67aad3
     - 1.1 level with ring stop, whole sign-off with --record, PASS
     - +1.057
     - 0
     - +0.128
     - 0
     - 0
     - 68 cells added, 245 nets rerouted
   * - s13
     - both levels / bf1c760
     - release 1.1, make signoff --release, clean clone, PASS at both levels
     - +1.057
     - 0
     - +0.124 (1.0), +0.126 (1.1)
     - 0
     - 0
     - 69 cells added, 261 nets rerouted
   * - g01
     - 1.0 layout / a2af84f
     - 1.0 final database timed at 10 ns
     - -1.612
     - 993 endpoints
     - +0.135
     - n/a
     - n/a
     - 38,666 cells (1.0)
   * - g02
     - 1.1 RTL / a2af84f
     - grade, synthesis at 10 ns, 1.0 flow to GDS
     - -0.288
     - -7.341
     - +0.069
     - 0
     - n/a
     - 41,451 cells synthesized
   * - g03
     - 1.1 RTL / a2af84f
     - grade, capture clkbuf_8, sign-off timing groups
     - -0.183
     - 30 endpoints
     - +0.037
     - 0
     - n/a
     - capture port only
   * - g04
     - 1.1 RTL / a2af84f with a longer chain
     - grade, capture clock 0.35 ns later
     - -0.129
     - -1.148
     - -0.096
     - 0
     - n/a
     - hold cells on cap_data and D
   * - g05
     - 1.1 RTL / 4715566
     - grade, clkbuf_1 and clkbuf_16, D nets locked
     - -0.130
     - -2.300
     - -0.024
     - 0
     - n/a
     - capture port both checks
   * - g06
     - 1.1 RTL / 81a7198
     - grade, cap_valid tightened in synthesis
     - -0.109
     - -0.001 (core)
     - -0.046
     - 0
     - n/a
     - 41,249 cells synthesized
   * - g07
     - 1.1 RTL / 6fec324 with clkbuf_8 and locked D nets
     - grade, sign-off timing groups
     - -0.211
     - 30 endpoints
     - +0.005
     - 0
     - n/a
     - capture port only
   * - g08
     - 1.1 RTL / 9b10a63
     - grade, g03 settings again, to GDS
     - -0.164
     - -4.477
     - +0.037
     - 0
     - n/a
     - equal to g03
   * - g09
     - 1.1 RTL / a54d894
     - grade with the 1.1 pins, whole sign-off s15 stopped before DRC
     - -0.179
     - 22 endpoints
     - met
     - 0
     - not run
     - clock-pin slew 153 ps at tt
   * - g10
     - 1.1 RTL / c4c479d
     - grade release layout, a clkbuf_16 at the capture registers
     - -0.163 (flow)
     - -4.063 (flow)
     - +0.053 (flow)
     - 0
     - n/a
     - signed off in s16
   * - s16
     - 1.1 RTL / bae3b3a
     - grade, whole sign-off --record, OPEN (capture port pending)
     - -0.123
     - 30 endpoints
     - +0.032
     - 0
     - 0
     - 41,443 cells, 46.57 %, 111.5 mW
   * - s17
     - all levels / d7a6eed
     - release 1.2, make signoff --release, clean clone: PASS at 1.0 and 1.1, FAIL at the grade (pending item)
     - +1.057 (1.0, 1.1), -0.123 (grade)
     - 0, 0, 30 endpoints
     - +0.124, +0.126, +0.032
     - 0
     - 0
     - figures equal to s13 and s16
   * - g11
     - grade 1.3 RTL / eb6a1cc and an uncommitted step
     - grade, final
     - -0.072
     - -0.160
     - +0.060
     - 0
     - 0
     - 47 %, two hold buffers on every cap_data path
   * - g12
     - grade 1.3 RTL / f3b8b1b
     - grade, final; sign-off slack, electrical, clocks groups
     - +0.192
     - 0
     - +0.036
     - 0
     - 0
     - 47 %, cap_ready cells shrunk by hold repair
   * - g13
     - f3b8b1b, cells held, uncommitted
     - grade, final
     - +0.065
     - 0
     - +0.044
     - 0
     - 0
     - 47 %, cap_ready -0.032 in the path report (sdfrtp_4)
   * - g14
     - g13 with sdfrtp_1, uncommitted
     - grade, final
     - -0.130
     - -0.166
     - +0.041
     - 0
     - 0
     - 46 %, cap_valid buffer at the port side
   * - g15
     - grade 1.3 RTL / 3be0e5b
     - grade, final, release layout of 1.3
     - +0.054
     - 0
     - +0.042
     - 0
     - 0
     - 47 %, capture port +0.147 / +0.055
   * - s18
     - grade 1.3 RTL / b30965d
     - grade, whole sign-off --record, PASS (29 checks)
     - +0.159
     - 0
     - +0.028
     - 0
     - 0
     - 41,657 cells, 46.62 %, 111.4 mW
   * - g16
     - a2ef293 and uncommitted settings
     - grade, final; sign-off slack, clocks and four more groups
     - +0.046
     - 0
     - +0.039
     - 0
     - 0
     - cap_ready clocked early, clock-pin slew 154 ps at tt, dropped
   * - g17
     - grade 1.3 RTL / aad7f1f
     - grade, final; sign-off slack, clocks and four more groups; release layout of 1.3
     - +0.043
     - 0
     - +0.042
     - 0
     - 0
     - 47 %, capture port +0.171 / +0.052, cap_ready +0.255
   * - s19
     - grade 1.3 RTL / f026c56
     - grade, whole sign-off --record, PASS (29 checks)
     - +0.171
     - 0
     - +0.035
     - 0
     - 0
     - 41,657 cells, 46.54 %, 111.0 mW
   * - s20
     - all levels / 52a60ca
     - release 1.3, make signoff --release, clean clone: PASS at 1.0, 1.1 and the grade
     - +1.057 (1.0, 1.1), +0.171 (grade)
     - 0
     - +0.124, +0.126, +0.035
     - 0
     - 0
     - figures equal to s13 and s19
   * - s21
     - grade RTL / 41d91f3
     - 1.4 base, whole sign-off --record, PASS (29 checks); superseded by s24
     - +0.175
     - 0
     - +0.037
     - 0
     - 0
     - 41,657 cells, 46.81 %, 112.1 mW
   * - s22
     - 1.4 patches / a49204d, on the s21 base
     - 1.4 change, whole sign-off --record, FAIL on design (17 bench runs, at most 12), stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - bench moved into the clear and first_error runs
   * - s23
     - 1.4 patches / ddd5f5f, on the s21 base
     - 1.4 change, whole sign-off --record, stopped after structure when the base changed
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - design 14 of 14
   * - s24
     - grade RTL / 60044ca
     - 1.4 base with the 0.03 ns capture hold trigger, whole sign-off --record, PASS (29 checks)
     - +0.049
     - 0
     - +0.043
     - 0
     - 0
     - 41,657 cells, 1,024 spare cells, 46.89 %, 112.5 mW
   * - m01
     - 1.4 patches / 51bd451, on the s24 base
     - CLEAR change, layout stage and final timing
     - +0.096 (stage)
     - 0
     - +0.044 (stage)
     - n/a
     - 0 router
     - 28 spares connected, 83 nets listed, no cell added
   * - s25
     - 1.4 patches / 51bd451
     - 1.4 change, whole sign-off --record, PASS (30 checks)
     - +0.050
     - 0
     - +0.043
     - 0
     - 0
     - 0 cells changed, 80 nets rerouted, 112.5 mW
   * - s26
     - all levels / fd0f675
     - release 1.4, make signoff --release, clean clone: SIGNOFF PASS at all four levels, every project check passed, exit 0 in 258 min
     - +0.049 (base), +0.050 (change)
     - 0
     - +0.043
     - 0
     - 0
     - figures of s13, s24 and s25
   * - p01
     - 1.4 base / s24 layout
     - power of the base by part, workload and idle; both power checks fail on it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 88.52 mW Liberty in the workload (40.81 SRAM clock pins), 47.99 mW idle
   * - b01
     - revision B / 2ba3721
     - the grade's flow as it stood, stopped at placement (shift gaps)
     - -0.321 (place)
     - -2.166
     - n/a
     - n/a
     - n/a
     - 46.55 % at placement
   * - b02
     - revision B
     - memory gates at their pins, GDS
     - -0.230
     - -5.542
     - +0.037
     - 66 edges
     - 0 router
     - 50,116 cells, latency 4.016 ns
   * - b03
     - revision B
     - macro pins standing in for their gates, CTS
     - -0.215
     - -4.955
     - -0.018
     - n/a
     - n/a
     - latency 4.943 ns, dropped
   * - b04
     - revision B
     - gates off the clock during the tree, hung after, clusters of 32, GDS
     - -0.105
     - -1.879
     - +0.050
     - 57 edges
     - 0 router
     - 49,758 cells, latency 3.420 ns
   * - b05
     - revision B
     - a22o capture muxes split into nand2, GDS
     - -0.102
     - -1.242
     - +0.028
     - 50 edges
     - 0 router
     - 49,828 cells, latency 4.2 ns
   * - b06
     - revision B
     - clusters of 24, GDS
     - -0.036
     - -0.295
     - +0.059
     - 55 edges
     - 0 router
     - 49,799 cells
   * - b07
     - revision B
     - muxes rebuilt as inverter, inverter, nand2, o21ai, GDS
     - +0.061
     - 0
     - +0.042
     - 57 edges
     - 0 router
     - 50,005 cells, 46.76 %
   * - b08, b09
     - revision B / 5fd891a
     - reports, comments, rebuilt muxes' nets renamed, GDS
     - +0.061
     - 0
     - +0.042
     - 57 edges
     - 0 router
     - 50,005 cells, sign-off groups passed
   * - i01
     - all released levels / 1b03628
     - clean clone with the 1.5 flow: 1.0 and 1.1 byte for byte, base and change DEFs of s24 and s25
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 of 8 files, 2 DEFs equal
   * - s27
     - revision B / f5737f7
     - revision B at 100 MHz, whole sign-off --record, PASS (29 checks)
     - +0.077
     - 0
     - +0.085
     - 0
     - 0
     - 41,613 cells, 46.76 %, 74.46 mW
   * - s28
     - revision B / f5737f7
     - the layout of s27 at 80 MHz (level mitosis_cre_lp), whole sign-off --record, PASS (29 checks)
     - +2.459
     - 0
     - +0.085
     - 0
     - 0
     - 64.16 mW
   * - h01 to h03
     - revision B / c5e708a
     - ``cap_ready``'s hold at ff: sign-off's wires, both timers, one buffer on a copy (hand-off check passes)
     - n/a
     - n/a
     - +0.0712 to +0.0851 (hand-off)
     - n/a
     - 0
     - 1 cell added in h03
   * - b10
     - revision B / f68a5d7
     - output hold step at the ECO stage, GDS
     - +0.061
     - 0
     - +0.077
     - 57 edges
     - 0 router
     - 50,006 cells
   * - s29
     - revision B / f68a5d7
     - the layout of b10, whole sign-off --record: routing check stopped out of memory, 28 other checks passed
     - +0.077
     - 0
     - +0.085
     - 0
     - 0
     - 74.46 mW
   * - s30
     - all levels / c6cdf4e
     - release run of 1.5, clean clone, --release: SIGNOFF PASS at all six levels; lp-checks failed the hand-off check in shift, which passed at 60d9b5a
     - +0.077
     - 0
     - +0.085
     - 0
     - 0
     - 212 minutes
   * - r08
     - revision B / 9eac845 to 16126b7
     - the mend of the stop and the held response: stop_samples and core_frames fail on 5cb565b and pass on the mend; 20 of 20 mutants caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - b11
     - revision B / 9eac845
     - the mended RTL laid out again with clusters of 24 sinks, GDS; sign-off's slack check failed 12 capture inputs (cap_valid -0.075)
     - +0.005
     - 0
     - +0.082
     - 70 edges
     - 0 router
     - n/a
   * - b12
     - revision B / 2757909
     - clusters of 28 sinks, GDS; sign-off's slack check +0.076 / +0.061
     - +0.044
     - 0
     - +0.045
     - 70 edges
     - 0 router
     - 50,040 cells
   * - s31
     - revision B / e71c840
     - the layout of b12, whole sign-off --record: 28 checks passed, gatesim failed on a bench read of an unwritten table word (fixed at 16126b7)
     - +0.076
     - 0
     - +0.061
     - 0
     - 0
     - 75.06 mW
   * - s32
     - revision B / 16126b7
     - the layout of b12 at 80 MHz (level mitosis_cre_lp), whole sign-off --record, PASS (29 checks)
     - +2.315
     - 0
     - +0.061
     - 0
     - 0
     - 64.64 mW
   * - s33
     - revision B / 16126b7
     - the layout of b12, whole sign-off --release, PASS (30 checks, record against s31)
     - +0.076
     - 0
     - +0.061
     - 0
     - 0
     - 75.06 mW
   * - s34
     - revision B / 16126b7
     - the layout of b12 at 80 MHz, whole sign-off --release, PASS (30 checks, record against s32)
     - +2.315
     - 0
     - +0.061
     - 0
     - 0
     - 64.64 mW

Each run has a record in this folder named after it (for example
``r01_trial_synthesis`` for run r01), and the stage reports of the
signed-off layout are in ``s02_stage_reports``. The sign-off runs s11 and s12
of the 1.1 level are recorded with the ECO in ``e01_first_error_eco``. The
1.1 rows give the sign-off's figures, except the e01 row, whose slacks are the
stage's own on the flow's extraction. The grade's runs g01 to g08 are recorded
in ``g01_grade_first_timing`` and ``g02_grade_closure``, run s16 in
``s16_grade_signoff`` and the release run s17 in ``s17_release_1_2``. Runs
g11 to g17 of release 1.3 are recorded in ``g11_grade_capture_port`` and the
sign-off runs s18 and s19 in ``s18_grade_signoff`` and ``s19_grade_signoff``,
and the release run s20 in ``s20_release_1_3``. Their slacks are on
the flow's extraction unless the row says sign-off, and the TNS column gives
the count of failing endpoints where the sign-off gave no total.

Release 1.4 has four records. The first base, run s21, is recorded in
``s21_base_signoff`` with its capture hold gap, which raised the trigger, and
runs s22 and s23 are described by their rows above. The signed-off base, run
s24, is in ``s24_base_signoff``, the CLEAR change's estimate, trials and
layout stage (m01) in ``m01_clear_counters_eco``, and its sign-off, run s25,
in ``s25_meco_signoff``. The m01 row gives the stage's own timing on the
flow's extraction. The release run s26 is in ``s26_release_1_4``.

Release 1.5 has eight records. The base's power and the two power checks are in
``p01_base_power``, the layout runs b01 to b09 of revision B in
``b01_revision_b_layout`` (flow timing), the rebuild of the released levels
with the 1.5 flow in ``i01_identity_rebuild``, revision B's sign-off at
100 MHz, run s27, in ``s27_revision_b_signoff``, and its sign-off at 80 MHz,
run s28, in ``s28_revision_b_80mhz``. The hand-off hold of ``cap_ready``,
runs h01 to h03, and the layout with the output hold step, run b10, are in
``h01_output_hold``, that layout's sign-off, run s29, in
``s29_revision_b_output_hold``, and the release run s30 in
``s30_release_1_5``.

Release 1.6 has three records. The mend of the RTL, its tests and mutants
are in ``r08_stop_and_held_response``, the layout runs b11 and b12 of the
mended revision B in ``b11_mended_layout`` (flow timing, with the sign-off's
slack check), and its sign-off runs s31 to s34 in ``s31_release_1_6``.
