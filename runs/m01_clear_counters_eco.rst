=========================================================
m01: CLEAR clears the counters, metal-only on the base
=========================================================

Release 1.4 makes the CLEAR change of the specification (section Release 1.4)
on the routed base of the 100 MHz grade, with its spare cells alone.

Estimate
========

The estimate was written before the first run of the ECO stage, from the
netlist of the base and the RTL change.

.. list-table:: Estimate of the change
   :header-rows: 1
   :widths: 40 12 48

   * - Item
     - Estimate
     - Reason
   * - Spare gates connected
     - 20
     - 16 on the BURST_COUNT D inputs (an AND2 with the inverted clear, or
       a MUX2 that selects the tied-low input on clear), one OR2 on the
       DISCARD_COUNT clear term, one OR2 on the ingress clock-gate enable,
       one inverter and one buffer for the clear pulse
   * - Nets rerouted
     - 45
     - The 16 old D nets and 16 new ones, the clear pulse and its buffered
       and inverted copies (3), the start term before and after its OR2
       (2), the gate enable before and after its OR2 (2), and the tie nets
       of about 6 clusters whose spares were taken
   * - Cells added, moved, removed or resized
     - 0
     - A metal-only change

The sign-off goals are 0 for cells added, moved, removed and resized, and
90 nets rerouted, twice the estimate.

Trials
======

The stage was first tried on scratch copies of two earlier bases before it
ran on the signed-off one. The trials shaped the stage, not the estimate,
which was written before the first of them:

- On a base with 13 spares a cluster, far AND2 gates were fed over about
  300 um by x1 drivers: setup -0.92 ns at first, -0.06 ns once the gates
  were chosen by slack and by the way through them, and slew misses of up to
  2.07 ns against the limit of 1 ns. The mix was raised to 15 spares a
  cluster (three MUX2, two AND2 and a NAND2 with two inverters), and a gate
  more than 150 um from its register input's driver is now fed through a
  spare buffer beside the driver. A delay cell tried as that buffer cost
  0.5 ns of setup and is not used.
- The router's own antenna cure added a diode and took a fill cell; it now
  cures by layer changes alone (``-bridge_antennas``).
- The router found no way into one spare's output pin under held wiring
  (DRT-0073). The stage now releases the nets whose li1 or met1 wiring lies
  on a used spare's pin, never a clock or capture net, and routes them again
  with the change.
- The first ordering of the gates ran at the 1.0 period, because the top
  level's constraints came after the grade's in the router's environment
  (meco/meco.mk now sets them as target variables).

The change
==========

``flow/clear_counters.tcl`` on the base of run s24 (build in a clean clone
at commit 51bd451, stage time 14 s for the route and 12 s for the final
session):

- The clear pulse (``u_reg_bridge/clear_pulse``) drives a spare buf_4
  beside its register, whose output reaches the ingress.
- 13 DISCARD_COUNT bits take start on an input that forces the bit to 0; that
  input moves to start OR clear (one OR2). The other 3 take start inverted one
  gate ahead; that input moves to start NOR clear (one NOR2). No DISCARD_COUNT
  bit needed a gate of its own.
- Each of the 16 BURST_COUNT inputs is gated, least setup slack first: eight by
  a MUX2 that selects its tied-low input on clear, five by an AND2 with the
  cluster's inverted clear (one inverter a cluster) and three by a NAND2 and
  inverter. Two of them are fed through a spare buffer beside the driver,
  because their gate lies over 150 um away.
- The ingress clock gate's enable goes through an OR2 with the clear.

The spares used, each with the net it drives and the farthest cell on that
net (Manhattan distance between origins), from ``spares_used.txt``::

    spare            x_um     y_um    output_net                  farthest_load                                distance_um
    spare_36_buf     1428.76  723.52  clear_counters_clear        spare_08_inv_a                               462.2
    spare_09_or2_a   1226.36  538.56  clear_counters_start        _71151_                                      41.2
    spare_09_nor2    1221.76  546.72  clear_counters_start_n      _71171_                                      29.7
    spare_09_mux2_b  1231.88  538.56  clear_counters_burst_15     u_ingress.burst_count_reg\[15\]$_DFFE_PN0P_  42.1
    spare_09_mux2_c  1231.42  544.00  clear_counters_burst_14     u_ingress.burst_count_reg\[14\]$_DFFE_PN0P_  43.0
    spare_09_mux2_a  1227.28  544.00  clear_counters_burst_4      u_ingress.burst_count_reg\[4\]$_DFFE_PN0P_   56.7
    spare_09_and2_b  1224.52  544.00  clear_counters_burst_12     u_ingress.burst_count_reg\[12\]$_DFFE_PN0P_  51.9
    spare_09_inv_a   1219.46  544.00  clear_counters_clear_n_09   spare_09_and2_a                              10.1
    spare_09_and2_a  1226.82  541.28  clear_counters_burst_11     u_ingress.burst_count_reg\[11\]$_DFFE_PN0P_  59.6
    spare_09_nand2   1222.22  544.00  clear_counters_burst_3_n    spare_09_inv_b                               1.4
    spare_09_inv_b   1220.84  544.00  clear_counters_burst_3      u_ingress.burst_count_reg\[3\]$_DFFE_PN0P_   65.8
    spare_11_and2_a  1290.76  636.48  clear_counters_burst_13     u_ingress.burst_count_reg\[13\]$_DFFE_PN0P_  123.7
    spare_11_inv_a   1289.38  636.48  clear_counters_clear_n_11   spare_11_and2_b                              9.1
    spare_11_and2_b  1293.06  641.92  clear_counters_burst_6      u_ingress.burst_count_reg\[6\]$_DFFE_PN0P_   68.0
    spare_11_nand2   1290.30  639.20  clear_counters_burst_7_n    spare_11_inv_b                               7.3
    spare_11_inv_b   1285.70  641.92  clear_counters_burst_7      u_ingress.burst_count_reg\[7\]$_DFFE_PN0P_   87.5
    spare_11_mux2_b  1298.58  639.20  clear_counters_burst_5      u_ingress.burst_count_reg\[5\]$_DFFE_PN0P_   75.3
    spare_11_mux2_a  1292.60  644.64  clear_counters_burst_10     u_ingress.burst_count_reg\[10\]$_DFFE_PN0P_  103.6
    spare_11_mux2_c  1297.20  644.64  clear_counters_burst_2      u_ingress.burst_count_reg\[2\]$_DFFE_PN0P_   121.8
    spare_10_mux2_b  1173.92  636.48  clear_counters_burst_1      u_ingress.burst_count_reg\[1\]$_DFFE_PN0P_   141.1
    spare_08_and2_b  1288.92  410.72  clear_counters_burst_9      u_ingress.burst_count_reg\[9\]$_DFFE_PN0P_   167.9
    spare_09_buf     1237.40  544.00  clear_counters_burst_9_far  spare_08_and2_b                              184.8
    spare_08_inv_a   1284.78  405.28  clear_counters_clear_n_08   spare_08_and2_b                              9.6
    spare_08_nand2   1286.62  405.28  clear_counters_burst_8_n    spare_08_inv_b                               7.3
    spare_11_buf     1301.34  644.64  clear_counters_burst_8_far  spare_08_nand2                               254.1
    spare_08_inv_b   1284.78  410.72  clear_counters_burst_8      u_ingress.burst_count_reg\[8\]$_DFFE_PN0P_   164.6
    spare_10_mux2_c  1173.46  641.92  clear_counters_burst_0      u_ingress.burst_count_reg\[0\]$_DFFE_PN0P_   141.5
    spare_10_or2_a   1171.62  639.20  clear_counters_enable       u_ingress.u_clock_gate/u_icg                 136.4

They come from clusters 09 (11 spares), 11 (9), 08 (4), 10 (3) and 36 (1).
The clear buffer of cluster 36 sits beside the clear register and drives the
462 um to the farthest inverter; every other gate lies within 255 um of the
cells it serves.

Nets and layers
===============

53 nets changed their pins, 28 of them new. 30 more were released from the
spares' pins and routed again, none a clock or capture net (the stage stops
if one is). The router wired 7,748 um on met1 to met4 (1,514, 2,409, 2,506
and 1,318 um) with 1,138 vias, and cured 4 antenna violations with 4
jumpers; no diode was needed. The splice found the components, pins and
supply wiring equal to the base's.

The sign-off's frozen group (run s25) reads 0 changes to the ports, pins, pin
order, outline, base layers (cells and fill in their places) and clock tree,
and 0 changes on met5 and via4. Its goals read 0 cells added, moved,
removed and resized and 80 nets rerouted, against the goal of 90. The stage
listed 83: three of them came out with the wiring they had.

Timing
======

The flow's timing of the final layout (its own extraction): func setup
+0.096 ns at ss and hold +0.044 ns at ff over every path, against +0.094 and
+0.045 ns on the base; the worst changed paths +0.665 ns setup
(``burst_count_reg[15]``) and +0.188 ns hold; shift setup +1.477 ns
(+1.483 on the base), now set by the path from ``rst_n`` through the new
OR2 to the ingress gate; no slew or load miss. No cell was added to close
timing. Run s25 signs off setup +0.050 ns and hold +0.043 ns, both on
capture inputs as on the base.
