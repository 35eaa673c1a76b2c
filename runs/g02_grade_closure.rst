Runs g02 to g10: closing the grade at 10 ns
===========================================

Each run rebuilt the grade in ``build/g100`` with ``make g100-layout``
(synthesis at 10 ns, the 1.0 flow with the grade's settings, 8 router
threads) and was read with ``scripts/worst_paths.tcl`` on the flow's wires
(``PATHS_PORTS='cap_*'`` for the capture port). Runs g03 and g07 were also
timed by the sign-off's timing groups alone (``signoff run
signoff/mitosis_cre_100.toml --only timing``). Slacks are setup at ss and
hold at ff in the functional mode, in ns.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 14 30

   * - Run
     - Change
     - Setup
     - Hold
     - Worst paths
   * - g02
     - synthesis at 10 ns, the 1.0 flow
     - -0.288 flow
     - +0.069 flow
     - cap_valid to in_data (30 ends, clock share 0.44), u_cordic -0.051 (2 ends)
   * - g03
     - a clkbuf_8 in front of the capture registers
     - -0.183 sign-off
     - +0.037 sign-off
     - cap_valid to in_data (30 ends), core met
   * - g04
     - clkbuf_16 after two clkbuf_2 (0.35 ns later)
     - -0.129 flow
     - -0.096 flow
     - cap_data through hold cells, cap_valid through hold cells on D
   * - g05
     - clkbuf_16 after a clkbuf_1, D nets kept from repair
     - -0.130 flow
     - -0.024 flow
     - cap_valid and cap_data, both checks
   * - g06
     - g05 with cap_valid given 8.7 ns outside in synthesis
     - -0.109 flow
     - -0.046 flow
     - cap_data setup, cap_valid hold (30 ends each)
   * - g07
     - a clkbuf_8, D nets kept from repair
     - -0.211 sign-off
     - +0.005 sign-off
     - cap_valid and cap_data through hold cells
   * - g08
     - a clkbuf_8 (g03 again, on the current scripts)
     - -0.164 flow
     - +0.037 flow
     - the same as g03 at every stage
   * - g09
     - g08 with every pin at its 1.1 position, whole sign-off s15
     - -0.179 sign-off
     - met
     - capture port (22 ends), cap_ready; clock-pin slew 153 ps at tt
   * - g10
     - g09 with a clkbuf_16 in front of the capture registers
     - see run s16
     - see run s16
     - the release layout

In the table, "flow" is the ECO stage's own summary on the flow's wires
(``build/g100/final/timing_summary.rpt``), which reads the port budgets in the
same session as the repair; the worst-path script, which reads them again
after the wires, gives up to 0.01 ns more (g02: -0.299 against -0.288).

Synthesis at 10 ns (g02)
------------------------

Given the 10 ns clock, synthesis built carry networks in the lane sums and
multipliers, the CORDIC and the DFT, as the first run's paths asked: 41,451
cells against 38,778 at 12.5 ns, and its estimate missed only the cap_ready
output by 0.26 ns. At placement 68 endpoints failed (CORDIC -0.579, capture
port -0.498, DFT -0.192), and after the tree, repair, routing and the ECO
stage only the capture port (-0.299, 30 endpoints) and two CORDIC endpoints
(-0.051) were left on the flow's wires. The core paths needed nothing else.

The capture port
----------------

Every capture input (cap_valid and cap_data[28:0]) ends on the 29 in_data
registers or in_valid, whose scan flops take 0.41 to 0.44 ns of setup at ss.
The inputs arrive 8.1 ns after the mean clock arrival and may change 0 ns
after it, so the block has 1.9 ns between them. After 0.375 ns of setup and
0.05 ns of hold uncertainty and the flop's setup time, about 1.05 ns remain.
Port delays count from the clock of a reference register near the mean, and
that clock and the capture registers' share only the tree's root, so the 5 %
derates take about 0.37 ns at ss (3.7 ns of tree) and 0.15 ns at ff with no
reconvergence credit. A data path must also be slow enough at ff to hold and
fast enough at ss to set up, and cells are about 2.5 times faster at ff.

Moving the capture clock trades one check for the other. A later clock
(g04, g05) gained setup on the cap_valid enable at ss, and then both the
enable and cap_data needed hold delay at ff that setup at ss could not spare:
the flow's hold repair put 0.64 ns of delay cells on cap_data, or on the D
nets that the enable shares. Keeping the D nets from repair (g05, g07) only
moved the same delay onto the cap_data side, which then failed setup. A
faster enable from synthesis (g06) shortened its own hold path at ff as much
as its setup path at ss. In every run the setup shortfall plus the hold
shortfall, counted at ss, stayed at about 0.15 to 0.2 ns, whatever the clock
and the delay cells.

Run g08 rebuilt the g03 settings on the final scripts, at commit 9b10a63. Its
stage summaries equal those of g03 (after the tree -0.017 ns, global route
-0.057 ns, ECO stage -0.164 ns setup and +0.037 ns hold), so it is the same
layout, and the release takes it.

The single clkbuf_8 of g03 is the best layout: hold passes at every corner,
the core meets 10 ns, and only the cap_valid enable misses setup, by
0.183 ns at sign-off on 30 endpoints. The limit is the capture window, not a
path that layout can shorten. It closes with cap_valid registered ahead of
the in_data enable, which is an RTL change and outside this release.

Not tried: a shorter clock tree for the whole block, which would cut the
derates' share by about 0.1 ns at most and put the clock-pin slew, the SRAM
clock balance and hold at ff at risk (the second finding of the grade's
review), and capture registers without scan, which would take 30 flops out of
the chains.

Pins of release 1.1 (g09, g10)
------------------------------

The grade's abstract comparison found 179 of the 202 pins of g08 away from
their 1.1 positions, by up to 87 um (``scan_en``), on the same sides and in
the same order. The pin placer follows the netlist, which synthesis at 10 ns
changed. The grade's floorplan now fixes every signal pin from a list
generated from the 1.1 final DEF (``flow/pins_mitosis_cre_100.txt``, written
by ``scripts/pin_list.py``), and the comparison passes.

With the 1.1 pins (g09, commit a54d894), the whole sign-off run s15 read the
capture port 0.179 ns short on 22 endpoints (cap_data[7] worst), cap_ready
0.064 ns short on the project's own reading of the sign-off's wires, and the
core met. It also failed the clock-pin slew at tt: 153 ps of the 150 ps limit
on the 30 capture registers behind the clkbuf_8. Run s15 was stopped before
its DRC. Run g10 (commit c4c479d, a clkbuf_16) is the release
layout, signed off in run s16.
