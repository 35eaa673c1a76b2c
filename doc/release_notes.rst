=======================
Mitosis-CRE release 1.6
=======================

Release 1.6 rebuilds revision B of the 100 MHz grade, the level
``mitosis_cre_100_lp``, with two faults of the RTL mended. It replaces
revision B of release 1.5. Both faults lie in sources that every level
shares, and the levels of releases 1.0 to 1.4 (1.0, 1.1, the 1.4 base and the
1.4 change) are not rebuilt, so **they keep both faults**. Their layouts,
figures and sign-offs stand as released.

- Samples that the capture port transfers as the engine stops are processed.
  After a CTRL write of ENABLE = 0 the port still takes a sample at the third
  and fourth rising clk edges after the ring_clk edge that takes the write
  (the fourth and fifth when a synchronizer takes its third edge). The
  released ingress dropped those samples and any that waited in the skid
  buffer unchecked, so a burst that one of them completed gave no words and
  was not counted, a mismatch among them set no CHAIN_ERROR, and a discard was
  not counted. A ring reset did the same. Revision B now frames, checks,
  counts and stores every transferred sample before it drops the unfinished
  burst.
- Two core-side frames on the ring are both served. The released ring node
  started a request for any core-side frame while no request was in flight
  and dropped a response held for another frame, so two frames that passed it
  in turn could drop each other's response on every pass and never be served.
  Revision B's node starts a request only while no response is held and drops
  a held response only for its own frame or at a reset. At the released
  levels keep one core-side frame in flight at a time.

What changed
============

- One RTL patch after the gating patch (``lp/stop_and_held_response_rtl.patch``)
  and revision B's own bench patch (``lp/stop_and_held_response_tb.patch``),
  whose tests ``stop_samples`` (in the ``disable`` run) and ``core_frames``
  (in the ``drain`` run) fail on the RTL of release 1.5 and pass on the
  mended RTL (run record r08). Nine mutants of the mend are caught by ``make
  lp-mutants``, which now runs 20 mutants.
- The *Mitosis-CRE interface* gives the mended rules and the released ones:
  the last edge at which a sample can be transferred after a stop, the
  Core-side frames table, when a request counts as outstanding and REQ_BUSY
  reads 1, and the two rows of Where requests meet.
- The interface and integration notes also give the ring's reset exit, when
  ENABLE counts as seen at 0 after a core reset, an answer across a core
  reset, the clock ratio that the crossings need, IDLE during the framing
  search, the response bound of a core-side access, when a sample is checked
  and counted, and cap_ready's start delay. These hold at every level.
- Revision B was placed and routed again from its new netlist. Its tree uses
  clusters of 28 sinks where memory gates exist, found again at the tree
  stage on the new placement, where 24 sinks left the capture inputs 0.075 ns
  short of setup at sign-off (run record b11). Revision B's stages now take
  the grade's settings file as an input.
- ``make meco-handoff`` waits for the top level's SRAM views, so the change
  builds after the base alone.

Figures
=======

.. list-table:: Revision B of release 1.6 against that of release 1.5 (estimates where SRAM views enter)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.5 (run s30)
     - Release 1.6, 100 MHz (run s33)
     - Release 1.6, 80 MHz (run s32)
   * - Setup slack, func at ss
     - +0.077 ns
     - +0.076 ns (``cap_data[23]``)
     - +2.315 ns
   * - Hold slack at ff
     - +0.085 ns
     - +0.061 ns (``cap_valid``)
     - +0.061 ns
   * - Setup slack, shift at ss
     - +2.151 ns
     - +2.372 ns
     - +2.372 ns
   * - Recovery slack, shift at ss (``rst_n``)
     - +1.927 ns
     - +2.431 ns
     - +2.431 ns
   * - Mean clock latency, clock skew, port skew
     - 3.518, 0.449, 0.225 ns
     - 3.761, 0.426, 0.224 ns
     - the same layout
   * - Cells synthesized, placed; utilization
     - 41,613, 50,006; 46.76 %
     - 41,679, 50,040; 46.75 %
     - the same layout
   * - Workload power with the allowance
     - 74.46 mW (goal at most 85)
     - 75.06 mW (goal at most 85)
     - 64.64 mW
   * - Static IR drop
     - 0.24 %
     - 0.24 %
     - 0.20 %
   * - IHP reference, setup slack at IHP slow
     - +0.835 ns
     - +0.518 ns
     -

Run s33 (``make lp-signoff SIGNOFF_FLAGS=--release`` at commit 16126b7 in
the main build) ended SIGNOFF PASS under ``--release`` with 30 checks and the
record check against the rows that run s31 wrote. Run s32 (``make
lp-signoff-80 SIGNOFF_FLAGS=--record``) ended SIGNOFF PASS with 29 checks
and wrote the rows of level ``mitosis_cre_lp``. Run s34 (``make lp-signoff-80 SIGNOFF_FLAGS=--release``) then ended
SIGNOFF PASS under ``--release`` with 30 checks, the record check against
those rows included. ``make lp-checks``
passed every project check of the grade on the layout, each with its bad
case, among them the final-netlist proof, the scan flush through 8 chains of
827 or 828 flops, the hand-off constraints within 1.3 ps of the sign-off's
worst slack, and the power checks (idle 3.735 mW, every SRAM within 1.00 of
its requests). ``make lp-cross-checks`` found the abstract equal to the base's
in outline and pins, and the result streams of the final netlist identical,
cycle for cycle, to those of the 1.4 change's final netlist (1,536 and 512
transfers in the workload run and the first random run). Revision B's own IHP reference has no sky130
cell, meets 80 MHz at IHP slow with +0.518 ns and passes the sign-off's
function and logic groups and its early check. CI passed 77 of 77 steps at
commit 16126b7 in 49 minutes, beside two whole sign-offs.

What stays open
===============

- **The levels of releases 1.0 to 1.4 keep both faults.** Rebuilding them
  with the mend would change their netlists and layouts, and none was asked
  for.
- The tree's cluster size of 28 was found on one placement of revision B, as
  24 was before.
- The capture inputs keep about 0.14 ns between setup at ss and hold at ff,
  and the layout places them 0.076 ns from setup and 0.061 ns from hold.
- No test takes a synchronizer's third edge. The response bound of 6
  ring_clk cycles and the stop's fifth edge are derived from the RTL.
- A master that stops resending an unserved core-side frame blocks every
  other core-side access of revision B until a reset. The interface forbids
  such a master.
- The earlier open items of revision B stand: its probe bench counts table
  accesses in total and never judges shift, the wrapper proofs use
  functional models, and the two timers read an output's hold against the
  reference register apart.



=======================
Mitosis-CRE release 1.5
=======================

Release 1.5 adds revision B of the 100 MHz grade, the level
``mitosis_cre_100_lp``. It has the function of the 1.4 change in every cycle
at every port and register, and clocks each SRAM port, and each port's read
data flops, only in the cycles that use them. It is an all-layer revision
with the base's outline, pins, pin order, macro positions, grid, spare cells
and port budgets, so a top can swap it for the 1.4 base or change. Releases
1.0 and 1.1 and both 1.4 levels are unchanged.

The release run of 1.5, run s30 (``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of commit c6cdf4e), rebuilt every level from the sources
and ended SIGNOFF PASS under ``--release`` at all six: 1.0 (30 checks), 1.1
(31), the 1.4 base (30) and change (31), and revision B at 100 MHz (30) and
at 80 MHz against the 1.0 limits as level ``mitosis_cre_lp`` (30), with the
record check 16 of 16 at each. Revision B's workload power figure is
74.46 mW against the goal of 85 mW in its locked limits. 1.0 and 1.1 rebuilt
byte for byte, and the base's and change's final DEFs equal those of runs s24
and s25. The run took 212 minutes with at most two whole sign-offs at once,
and ended with exit status 2 on one project check of revision B, the hand-off
constraints check in shift (below), which passed at commit 60d9b5a in the
same build.

What changed
============

- The power of the released base is broken down by part in the
  specification (section Power): in the workload, 40.81 mW of its 88.52 mW
  of Liberty power goes into the sixteen SRAM clock pins, and the same at
  idle, where the base draws 47.99 mW. The sign-off adds 3 mW for each macro
  on top, 24 mW that no gate removes.
- Each memory wrapper of revision B gates its two macro ports (a latch gate
  with no test enable, closed while scan_en is 1) and its two ports' read
  data flops (the units' gate, one cycle later, from a flop on the free
  clock). Read data now holds until the port's next request inside the
  block, with no change at the ports. Both kits have a wrapper of the new
  gate (``mem_clock_gate``).
- Two proofs, one for each memory shape, show the gated wrapper's read data
  equal to the released wrapper's after every read, and every macro and read
  data clock edge tied to a request, with no macro edge in shift. Seven bad
  copies fail them, and the eleven mutants of the gating change are caught.
- Revision B has its own probe bench, because the released one takes every
  sdlclkp_1 for a unit's gate and fails on the read data gates. It adds
  checks of every memory clock edge against the ports' selects and of every
  stretch of the bench, and lifts the control mutants from 16 to 19 of 20.
- The spare stage picks the units' gates by name and lets only units' flops
  vote (finding P3). The floorplan check fails a spare flop on a memory gate
  or on a clock that reaches a macro pin.
- The layout fixes each memory gate beside its macro pin, builds the tree
  with the gates off the clock and hangs each gate on a tap that puts its
  macro pin near the registers' mean. Capture load muxes that synthesis built
  as a22o are rebuilt as the other inputs' inverter and o21ai. The shift
  constraint check accepts only macro pins that the mode's case analysis
  stops at a gate, with what lies behind them.
- The clock-gating check traces every SRAM clock pin. Two power checks of the
  project judge Liberty power without the allowance: idle power at most
  5 mW, and each SRAM at most 10 % above the power of its ports' requests.
  Both fail on the base.
- The ECO stage has an output hold step, set only in revision B's own
  settings file: an output whose ff hold reads under 0.08 ns on the flow's
  timing gets one buffer ahead of its port buffer. It put one ahead of
  ``cap_ready``, whose hold the budgets' reference register, a read data flop
  behind a memory output gate, had brought to +0.042 ns on the flow's timing
  (run record h01). The hand-off constraints then read the sign-off's worst
  hold within 0.1 ps.
- The hand-off constraints check counts, in a mode whose case analysis holds
  every clock pin of a macro still, the endpoints that only that macro's
  outputs reach, as the placement stage's check does: revision B's 512 read
  data flops in shift. A new bad copy without ``scan_in[0]``'s delays in
  shift still fails.
- CI runs in six chains side by side, and ``make signoff`` runs three chains
  of levels side by side, with at most two whole sign-offs at once.

Figures
=======

.. list-table:: Revision B against the 1.4 base (estimates where SRAM views enter)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base (run s24)
     - Revision B, 100 MHz (run s30)
     - Revision B, 80 MHz (run s30)
   * - Setup slack, func at ss
     - +0.049 ns
     - +0.077 ns
     - +2.459 ns
   * - Hold slack at ff
     - +0.043 ns
     - +0.085 ns
     - +0.085 ns
   * - Setup slack, shift at ss
     - +2.277 ns
     - +2.151 ns
     - +2.151 ns
   * - Recovery slack, shift at ss (``rst_n``)
     - +1.324 ns
     - +1.927 ns
     - +1.927 ns
   * - Mean clock latency, clock skew, port skew
     - 3.764, 0.383, 0.197 ns
     - 3.518, 0.449, 0.225 ns
     - the same layout
   * - Cells synthesized, placed; utilization
     - 41,657, 49,559; 46.89 %
     - 41,613, 50,006; 46.76 %
     - the same layout
   * - Workload power with the allowance
     - 112.5 mW
     - 74.46 mW (goal at most 85)
     - 64.16 mW
   * - Idle Liberty power (project's report)
     - 47.99 mW
     - 3.53 mW (limit 5)
     -
   * - Static IR drop
     - 0.29 %
     - 0.24 %
     - 0.19 %

Both revision B levels ended SIGNOFF PASS with 30 checks under
``--release`` in run s30. ``make lp-checks`` ran every project check of the
grade on revision B's layout in the same run: the final netlist is proved
equal to the RTL, the floorplan check holds 41 of 41 items, the scan flush
passes 8 chains of 6,619 flops, the four-state check finds every control
output known after reset, the clock-gating check finds every SRAM clock pin
and read data flop behind its own port's gate, the SRAM address pins reach
0.0376 ns at worst, and the power checks pass (idle 3.532 mW, every SRAM
within 1.00 of its requests), each check with its bad case. The hand-off
constraints check passed in func at ss and ff, and failed in shift on the
512 read data flops that only the stopped SRAMs reach; with the check of
commit 60d9b5a, which counts endpoints that only a stopped macro reaches,
it passed in both modes at ss and ff, run again in the same build. ``make
lp-cross-checks`` found the abstract equal to the base's and the result
streams of the final netlist identical, cycle for cycle, to those of the 1.4
change's final netlist (1,536 and 512 transfers). Revision B's own
IHP reference has no sky130 cell, meets 80 MHz at IHP slow with +0.835 ns,
passes the sign-off's function and logic groups and its early check, and
gives result streams identical to the final sky130 netlist.

What stays open
===============

- Revision B's verdicts under ``--release`` come from commit c6cdf4e; the
  hand-off constraints check of commit 60d9b5a was run afterwards in the
  same build (run record s30).
- The sign-off's timer reads an output's hold against the budgets'
  reference register at its early clock arrival, the flow's timer and the
  hand-off constraints at its late arrival less the shared clock path; on
  revision B they differ by up to 0.12 ns. Every output meets hold in both.
- The tree's cluster size of 24 was found on one placement of revision B.
- The clock tree keeps 9.05 mW in the workload and 3.1 mW at idle, about
  2 mW above the estimate, through the buffers that hang the memory gates.
- The released probe bench cannot serve revision B, and revision B's own
  probe bench counts table accesses in total and never judges shift.



=======================
Mitosis-CRE release 1.4
=======================

Release 1.4 builds the 100 MHz grade, level ``mitosis_cre_100``, again as a
base with spare cells, with no change to its RTL. On that base it makes a
change in metal alone, the level ``mitosis_cre_100_meco``, in which a CLEAR
also clears DISCARD_COUNT and BURST_COUNT. The base replaces the 1.3 grade,
which stays buildable at its release commit (52a60ca, release run s20).
Releases 1.0 and 1.1 are unchanged.

The base's whole sign-off run s24 (commit 60044ca, ``--record``) ended
SIGNOFF PASS with 29 checks, and every project check of the grade passed on
its layout. The change's whole sign-off run s25 (commit 51bd451,
``--record``) ended SIGNOFF PASS with 30 checks, its frozen group and goals
included. The release run s26, ``make signoff SIGNOFF_FLAGS=--release`` from
a clean clone of commit fd0f675, gave SIGNOFF PASS under ``--release`` at
1.0, 1.1, the base and the change, record 16 of 16 at each, and ``make
release-identity`` found the 1.0 and 1.1 netlists and DEFs unchanged. Every
project check passed at every level, and the run ended with exit status 0
after 258 minutes.

What changed
============

- The base has the RTL, constraints, outline, pins, macro positions, tree
  settings and capture-port step of release 1.3, and the specification's
  locked limits. After global placement the flow adds 64 clusters of 15
  spare cells and a tie cell each, 1,024 cells, one beside the centre of
  each equal share of the placed cells and none in the capture-port region.
  The placed cell area grows by 0.17 % of the core.
- The capture-port step delays a capture input below 0.03 ns of hold at ff
  on the flow's timing, where release 1.3 did so below 0.02 ns. The first
  base (run s21) read every capture input's hold 15 to 23 ps lower at
  sign-off than in the flow. On the signed-off base six inputs take the
  buffer.
- Spare gates are dont_touch with their inputs on their cluster's tie. Spare
  flops are clocked from a unit's gated clock and stitched into the 8
  chains, which now hold 825 to 826 flops. The floorplan, clock-gating and
  scan flush checks hold these rules, each with bad cases in CI.
- ``make spare-list`` writes the *Mitosis-CRE spare cells* from the base's
  final DEF, with the spares that the change connected.
- In the change a CLEAR also clears both counters in the clk cycle in which
  it marks the chains fresh, and wins over a burst end or a discard in that
  cycle. The core's clear pulse also opens the ingress clock gate. The RTL
  and bench patches lie in ``meco/`` and apply to a copy of the sources in
  ``build/meco`` alone.
- The change's layout stage connects spares only, holds every other net as
  special wiring of its own shapes, routes the changed nets and splices
  their wiring into the base's DEF. Its sign-off freezes the base layers, the
  clock tree, the pins and met5 and via4 against the base, with goals of no
  cell added, moved, removed or resized and at most 90 nets rerouted.
- A property proof shows both counters at 0 after every CLEAR. A second
  proof shows the changed ingress with CLEAR low equal to the grade's, and a
  third, with CLEAR free, equal at every output but the two counters. The
  bench judges the counters in every run, and its ``clear`` and
  ``first_error`` runs go on with the tests of the change, so the level
  keeps the sign-off's twelve runs. ``make meco-mutants`` catches 11 of 11
  mutants of the change. The change has its own IHP reference, synthesized
  from its RTL at 12.5 ns with no sky130 cell and +0.921 ns at IHP slow.

Figures
=======

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Base (run s24)
     - Change (run s25)
     - Release 1.3 (run s19)
   * - Setup slack at ss, func and shift
     - +0.049 ns (``cap_data[6]``) and +2.277 ns
     - +0.050 ns and +1.572 ns
     - +0.171 ns and +1.592 ns
   * - Hold slack at ff, func and shift
     - +0.043 ns (``cap_data[16]``) and +0.096 ns
     - +0.043 ns and +0.096 ns
     - +0.035 ns and +0.128 ns
   * - ``cap_ready`` setup at ss
     - +0.539 ns
     - +0.539 ns
     - +0.528 ns
   * - Capture inputs' hold at ff, sign-off below the flow
     - 7.1 to 23.2 ps
     - The base's layout
     - 17 ps on ``cap_data[11]``
   * - Clock latency (mean at ss), clock skew, port skew
     - 3.764, 0.383, 0.197 ns
     - 3.765, 0.383, 0.197 ns
     - 3.621, 0.245, 0.150 ns
   * - Cells synthesized (logic)
     - 41,657 (41,336)
     - 41,720 (41,420), of the patched RTL
     - 41,657 (41,336)
   * - Spare cells
     - 960 spares and 64 ties
     - 28 connected, in 5 clusters
     - None
   * - Cells added, moved, removed, resized
     -
     - 0, 0, 0, 0
     -
   * - Nets rerouted
     -
     - 80 (goal at most 90)
     -
   * - Scan chains
     - 8 of 825 to 826 flops
     - The base's
     - 8 of 817 to 818 flops
   * - Placed cells, final utilization
     - 49,559 with the spares, 46.89 %
     - The base's
     - 48,885, 46.54 %
   * - Power in the workload (estimate)
     - 112.5 mW at 100 MHz
     - 112.5 mW
     - 111.0 mW
   * - Static drop (estimate)
     - 0.293 %
     - 0.293 %
     - 0.291 %
   * - Coverage, lines and branches
     - 99.4 %, 99.3 %
     - 99.4 %, 99.3 %
     - 99.4 %, 99.3 %
   * - Mutants, all and control (probe bench included)
     - 96.7 %, 95.0 %
     - 96.7 %, 95.0 %
     - 96.7 %, 95.0 %
   * - DRC markers
     - 0
     - 0
     - 0

The change's final netlist is proved equal to the synthesized netlist of the
patched RTL at all 95 outputs, 6,539 registers and 468 macro inputs. Its
layout stage (run record *m01: CLEAR clears the counters, metal-only on the
base*) connected 28 spares and changed 53 nets, 28 of them new, and released
and routed again 30 more, none a clock or capture net. It wired 7,748 um with
1,138 vias and cured 4 antenna violations with jumpers, with no diode. On the
flow's timing the change read setup +0.096 ns and hold +0.044 ns against
+0.094 ns and +0.045 ns on the base, with the changed paths at +0.665 ns and
+0.188 ns. Its shift setup falls on the path from ``rst_n`` through the new
OR2 to the ingress gate. On the base, the project checks of the grade, the
IHP reference (+1.284 ns at IHP slow), the grade's ingress proof and its six
mutants all passed again. On the change, ``make meco-checks`` passed every
check but the SRAM address slew check (see below), and the result streams of
its final netlist equal those of its own IHP netlist, cycle for cycle.

What stays open
===============

- Each cluster holds one spare flop. A change with more than about three new
  flops in one unit needs new base layers.
- The capture port's margin now lies on the setup side, +0.049 ns at ss on
  the base. The 0.03 ns hold trigger keeps 7 ps of the largest gap between
  the flow and the sign-off in hand.
- The clock skew rose to 0.383 ns (0.245 ns in release 1.3), set by the
  correlator's lane 5 branch and not by a spare flop.
- The change rerouted 80 nets against the goal of 90, 30 of them
  neighbours released from the spares' pins, which the estimate of 45 left
  out.
- The bench cannot see in which clk cycle a CLEAR reaches the core. That a
  CLEAR wins over a burst end in its own cycle rests on the property proof,
  although the bench's sweep catches a burst end that keeps the old count.
  The bench's window of 12 clk cycles would pass a CLEAR that acted a few
  cycles late, which the property proof catches. ENABLE with CLEAR in one
  write and a CLEAR of a saturated DISCARD_COUNT are not driven.
- The proofs of the change use a functional model of the clock-gate cell,
  and the two that compare with the grade assume that the output registers
  without a reset power up equal in both copies.
- No check compares the change's LEF with the base's beyond the sign-off's
  frozen group, which holds the change's ports, pins and outline to the
  base.
- ``make meco-checks`` first failed on the SRAM address slew check, because
  the change's final stage at commit 51bd451 wrote no slew report. The stage
  writes one since commit fd0f675, with the final DEF and netlist unchanged,
  and every check then passed, the address slew (worst 0.0378 ns) and the IHP
  reference's function, logic and early checks (``make meco-ihp-checks``)
  included.
- The open items of releases 1.0 to 1.3 in the README stand.


=======================
Mitosis-CRE release 1.3
=======================

Release 1.3 signs off the 100 MHz grade, level ``mitosis_cre_100``. Release
1.2 had built it from the 1.1 RTL, and its capture port missed setup at ss by
0.123 ns. Release 1.3 changes the grade's ingress so that every capture input
reaches one flop, rebuilds the grade from synthesis at 10 ns, and gives it an
IHP reference of its own. Releases 1.0 and 1.1 are unchanged and rebuild byte
for byte. The 1.2 grade stands at its release commit and is replaced.

The whole sign-off run s19 of the grade ended SIGNOFF PASS with 29 checks and
nothing pending (commit f026c56, ``--record``). The release run s20 rebuilt all
three levels from a clean clone of commit 52a60ca with ``make signoff
SIGNOFF_FLAGS=--release``: SIGNOFF PASS at 1.0, 1.1 and the grade, the figures
of runs s13 and s19, every project check passed, and the 1.0 and 1.1 netlists
and DEFs unchanged byte for byte.

What changed
============

- The grade's ingress registers ``cap_valid`` in ``cap_valid_reg`` and copies
  ``cap_ready_reg`` into ``cap_ready_last``, and ``in_valid`` is their AND.
  ``in_data`` loads on ``cap_ready_reg``. The capture port behaves as in
  release 1.1, cycle for cycle. The change is ``grade/capture_port_rtl.patch``,
  applied to the grade's copy alone, and the 1.1 copy now names its three
  patches one by one.
- ``make g100-ingress-proof`` proves the grade's ingress equal to the 1.1
  ingress at every output in every cycle from reset, with no bound, and fails
  a bad copy. ``make g100-mutants`` runs six mutants of the change, five
  caught by the locked bench and one by the proof.
- A capture-port step in the layout keeps the 30 capture paths from the
  flow's repair and gives an input one buf_1 only where its hold at ff is
  short (``cap_valid`` alone in the release layout). ``cap_ready_reg`` sits at
  its pin as an sdfrtp_1 driving a buf_8 port buffer alone, clocked through a
  clkbuf_8 of its own about 0.2 ns ahead of its leaf. The clkbuf_16 of
  release 1.2 in front of the capture registers is gone.
- The grade's hand-off constraints are written again on the sign-off's
  reference registers before its checks (``make handoff-references``).
- The grade's shift constraints (``constraints/mitosis_cre_100_shift.sdc``)
  clock ``cap_valid`` in shift, because it now feeds one register alone.
- The grade's IHP reference is synthesized from its own RTL in
  ``build/g100/synth_ihp`` and signed off for function and logic with
  ``signoff/mitosis_cre_100_ihp.toml``. The grade's result streams are
  compared with it and with the 1.1 IHP netlist.
- ``make g100-capture-paths`` lists every capture input at ss and ff with its
  delay and cells, on the routed layout and after the ECO stage.

The grade against release 1.2
=============================

.. list-table:: Runs s19 and s16
   :header-rows: 1

   * - Figure
     - Release 1.3 (run s19)
     - Release 1.2 (run s16)
   * - Setup slack at ss, func and shift
     - +0.171 ns and +1.592 ns
     - -0.123 ns and +1.599 ns
   * - Hold slack at ff
     - +0.035 ns
     - +0.032 ns
   * - ``cap_ready`` setup at ss
     - +0.528 ns
     - +0.000 ns
   * - Clock latency, clock skew, port skew
     - 3.621, 0.245, 0.150 ns
     - 3.930, 0.339, 0.143 ns
   * - Cells synthesized, utilization
     - 41,657, 46.54 %
     - 41,443, 46.57 %
   * - Power in the workload (estimate)
     - 111.0 mW at 100 MHz
     - 111.5 mW
   * - IHP reference, setup at IHP slow
     - Own netlist, +1.284 ns
     - The 1.1 netlist, +0.575 ns

What stays open
===============

- Hold at ff on the capture inputs keeps +0.035 ns at sign-off, against
  +0.052 ns on the flow's timing.
- The sign-off's and the router's timers differ on ``cap_ready`` (+0.528 ns
  against +0.255 ns), because the port budget counts from a reference
  register whose shared clock path they credit differently.
- The locked bench cannot catch ``cap_ready_last`` without reset. The ingress
  proof does.
- The ingress proof uses a functional model of the clock-gate cell and
  assumes that the six output registers without a reset power up equal.
- The open items of releases 1.0 and 1.1 in the README stand.


=======================
Mitosis-CRE release 1.2
=======================

Release 1.2 adds a 100 MHz speed grade of the release 1.1 block, the level
``mitosis_cre_100``. It has the 1.1 RTL, ports, pins and outline, and it is
implemented anew from synthesis at 10 ns with the 1.0 scripts and the grade's
settings. Releases 1.0 and 1.1 are unchanged and rebuild bit for bit.

**The grade is not signed off.** Its whole sign-off run s16 ended SIGNOFF
OPEN: every check passed but setup at ss, where the capture port misses by
0.123 ns on 30 endpoints, listed in ``signoff/pending``. The
core of the block meets 10 ns.

The release run s17 rebuilt all three levels from a clean clone of commit
d7a6eed with ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS at 1.0
and 1.1 with the figures of run s13, and SIGNOFF FAIL at the grade on the
pending capture-port item alone. Every project check passed at every level.


What changed
============

- A third sky130 level in ``build/g100``, built by ``make g100-layout`` from a
  copy of the sources with the 1.1 RTL and bench patches, signed off by
  ``make g100-signoff`` and checked by ``make g100-checks``.
- One functional constraints file per level sets its period and port
  budgets (``constraints/mitosis_cre_func.sdc`` at 12.5 ns,
  ``constraints/mitosis_cre_100_func.sdc`` at 10 ns), and both source the
  same functional-mode constraints. The budgets stay 8.1 ns at the capture
  port and 5.6 ns at the result port outside the block at both levels.
- The grade's layout settings add one clkbuf_16 in front of the capture
  registers after the clock tree and fix every signal pin at its 1.1
  position. The 1.0 macro positions and clock tree are kept.
- The floorplan check also holds the channel widths and the pin gap, and
  fails a copy of the placed grade with a south macro moved 50 um. A new
  check compares the grade's abstract with the 1.1 abstract. The worst-path
  report gives each path's clock and OCV share.

The grade against release 1.1
=============================

.. list-table:: Run s16 and ``make g100-checks``
   :header-rows: 1

   * - Figure
     - 100 MHz grade
     - Release 1.1 (run s13)
   * - Setup slack at ss, func and shift
     - -0.123 ns (capture port) and +1.599 ns
     - +1.057 ns and +2.399 ns at 12.5 ns
   * - Hold slack at ff
     - +0.032 ns
     - +0.126 ns
   * - Cells synthesized
     - 41,443 (41,140 logic)
     - 38,666 plus 69
   * - Power in the workload (estimate)
     - 111.5 mW at 100 MHz
     - 92.7 mW at 80 MHz
   * - Static IR drop (estimate)
     - 0.29 % (5.2 mV)
     - 0.25 %
   * - Clock skew, port skew, insertion delay at ss
     - 0.339 ns, 0.143 ns, 3.93 ns
     - 0.216 ns, 0.115 ns
   * - Final utilization
     - 46.57 %
     - 46.52 %

The run records *g01: the 1.0 layout timed at 10 ns* and *Runs g02 to g10:
closing the grade at 10 ns* give every attempt with its worst paths, cause
and the fix that followed.

Open
====

The capture port's setup miss stays open until ``cap_valid`` is registered
ahead of the in_data enable, an RTL change and a reviewed job of its own. A
top that uses the grade at 100 MHz must accept the miss; at 80 MHz, release
1.1 stays the one to use (*Mitosis-CRE integration notes*, section "The
100 MHz grade").

Release 1.1
===========

Release 1.1 is release 1.0 of the Mitosis-CRE hard block for sky130
(sky130_fd_sc_hd) with one register more, FIRST_ERROR at 0x103, built as an
ECO on the signed-off 1.0 layout. The sources are commit bf1c760. The release
run s13 rebuilt both levels from a clean checkout with
``make signoff SIGNOFF_FLAGS=--release`` and ended with SIGNOFF PASS at both,
with the release bars judged and nothing open. Every project check passed at
both levels, and the 1.0 level's figures equal those of release 1.0.

What changed
------------

- FIRST_ERROR holds the chain index of the burst and the chain index that the
  mismatching sample carried for the first chain error after a core reset or
  ERR_CLEAR, with VALID in bit 31 (*Mitosis-CRE interface*, section "First
  error", and the new rows of "Where requests meet"). VALID is CHAIN_ERROR
  itself.
- The ring stop passes reads of 0x103 to the core. In release 1.0 it answered
  them itself with error = 1.
- The RTL, the testbench and the 1.1 floorplan check are patches in ``eco/``
  on the frozen 1.0 sources, and the bench has a new run, ``first_error``,
  and checks every read of 0x103 in every run.
- The hand-off SDC comes per mode and corner (ss and ff), with each output's
  clock-path credit, so that hold at ff reads the sign-off's figure, and the
  hand-off constraint check now also times hold at ff. The models are judged
  with the top's 5 % derate on their clock-to-output arcs, which the
  integration notes ask the top level to apply (*Mitosis-CRE integration
  notes*, sections "Constraints" and "Block timing models"). This holds for
  both levels.

What the ECO cost
-----------------

.. list-table:: 1.1 level against the 1.0 layout (run s13)
   :header-rows: 1

   * - Figure
     - 1.1 level
     - Goal
   * - Cells added
     - 69 (20 flops, 48 gates and one tie cell)
     - at most 150, twice the estimate of 75
   * - Cells moved, removed, resized
     - 0, 0, 0
     - 0 moved
   * - Nets rerouted
     - 261
     - at most 500, twice the estimate of 250
   * - Setup slack at ss, func and shift
     - +1.057 ns and +2.399 ns
     - 1.0: +1.057 ns and +2.403 ns
   * - Hold slack at ff
     - +0.126 ns
     - 1.0: +0.124 ns
   * - SRAM address pin slew at ss
     - within 0.04 ns, the 1.0 pins unchanged
     - 1.0: 0.0373 ns
   * - Scan chains
     - chains 6 and 7 of 825 flops, the others 814 and 815
     - 1.0: 814 to 815
   * - IHP reference
     - no sky130 cell, +0.575 ns setup at slow_1p08V_125C after synthesis
     - 1.0: +0.926 ns
   * - Run time in run s13
     - 26 s for the stage and its GDS stream
     - 82 s for the 1.0 layout from synthesis to GDS

The run record *e01: FIRST_ERROR as an ECO on the 1.0 layout* gives the
estimate, the trials and the picture of the change.

Open
----

The README's open list holds what is weaker than it looks. New with 1.1: the
nets estimate rests on trial runs of the stage, the 1.1 scan chains are no
longer balanced, and the bench cannot order an ERR_CLEAR and a mismatch that
meet in one clk cycle from the ports.

Release 1.0
===========

Release 1.0 is the Mitosis-CRE hard block for sky130 (sky130_fd_sc_hd) at
commit 15b61ea, with the RTL of commit 677db82, and its IHP SG13G2 reference
netlist from the same RTL. The release run s09 rebuilt every stage from a
clean checkout of that commit with ``make signoff SIGNOFF_FLAGS=--record``
and ended with SIGNOFF PASS, and every project check passed.

Contents of 1.0
---------------

``make signoff`` writes the hand-off views into ``build/handoff``:

- the GDS, the abstract (LEF) and the final netlist,
- SPEF and a block timing model (Liberty) at ss_100C_1v60, tt_025C_1v80 and
  ff_n40C_1v95,
- one self-contained SDC per mode (``func`` and ``shift``), which release
  1.1 replaces with one per mode and corner,
- the IHP reference netlist, its timing report at slow_1p08V_125C and the
  cycle-for-cycle comparison of the result streams of both netlists.

The *Mitosis-CRE integration notes* say how each file was made and checked,
and what a top level must provide.

Signed off in 1.0
-----------------

.. list-table:: Release run s09
   :header-rows: 1

   * - Item
     - Figure
   * - Setup slack at ss, func and shift
     - +1.057 ns and +2.403 ns
   * - Hold slack at ff
     - +0.124 ns
   * - Clock skew, port skew
     - 0.215 ns, 0.116 ns
   * - DRC, LVS
     - 0 markers, pass (SRAMs as black boxes, density not checked)
   * - Static IR drop
     - 0.25 % (4.4 mV), estimate
   * - Power in the workload
     - 92.7 mW, estimate
   * - Die, utilization
     - 2,941.24 x 1,961.12 um, 46.50 % final
   * - Cells after synthesis
     - 38,666
   * - Round of 32 chains
     - 33,614 cycles
   * - Coverage, mutants
     - 99.4 % lines, 99.3 % branches, 29 of 30 and 19 of 20
   * - SRAM address pin slew at ss
     - 0.0373 ns, within 0.04 ns
   * - IHP reference
     - no sky130 cell, +0.926 ns setup at slow_1p08V_125C after synthesis

The project's checks in the same run proved the final netlist equal to the
RTL, flushed every scan chain of the final netlist, checked the control
outputs for unknowns after reset, compared the result streams of the final
sky130 netlist and the IHP netlist, and checked the clock gating, the
abstract, the hand-off constraints, the block models in the timing tool and
in synthesis, and the IHP hand-off reports. Each of them also
failed its bad case, as it must.

Changes in 1.0 since run s04
----------------------------

- The final netlist is proved equal to the RTL among the project's checks
  (run r06).
- A probe bench counts every clock gate's edges and checks that no memory
  is selected in reset, which catches three of the five mutants that
  survived in run s04 (run r07).
- Each SRAM address driver is fed by a stronger inverter pair and sits
  within a 2 um halo, so every address pin meets the macros' 0.04 ns limit
  and the macro pin exception is gone (run s06).
- The hand-off gained the per-mode SDC files, OpenROAD's extraction for the
  SPEF files, an abstract with full obstruction cover, the IHP files and a
  check for each view.

Open in 1.0
-----------

At release 1.0 the sign-off's rtl check left 1,117 arithmetic points to
random simulation (the full proof is the project's own), the address pins met
their limit by 2.7 ps, two mutants survived with reasons, the hand-off SDC was
resolved at ss only (mended in 1.1), the models' clock-to-output arcs carried
no stated derate (mended in 1.1), the block kept 8 lanes above the planned
cell count, DRC ran without the density rules, and the IHP reference was never
placed.
