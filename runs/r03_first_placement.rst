Run r03: first placement on the designed floorplan
==================================================

The synthesized netlist of 38,815 cells (6,520 registers after scan
insertion, LANES = 8) was taken through floorplan, scan insertion, power grid
and timing-driven placement at 12.5 ns with the functional constraints, on the
flow of commit 16384b8. Timing is the placement estimate at ss_100C_1v60 with
ideal clocks, 5 % derates and 375 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core (3:2)
     - 2,909.96 x 1,939.36 um
   * - Utilization (cells, taps and macros over the core)
     - 45.73 %
   * - South pin gap
     - 181.24 um
   * - Setup WNS / TNS
     - -0.106 / -0.146 ns
   * - Scan chains
     - 8 of 815 flops, two lockup latches
   * - Floorplan check
     - 28 of 28 items pass

The worst path ran inside a correlator lane, from ``first_acc`` to
``acc_q[29]``, within the 0.6 ns that this stage may miss before the tree and
repair.

The core width is set by the south row, not by utilization: the four south
macros, their 40 um edge channels and 60 um gaps and the 180 um pin gap need
2,909 um, and at that width the netlist fills the core to 45.7 to 46.1 %
depending on the repair. A netlist more than about 2 % smaller would need
narrower channels to stay within 46 +/- 1 %.

Timing-driven placement had first put ``inv_1`` cells between the
``clkinv_16`` SRAM address drivers and their pins, which raised the pin slews
to 0.10 ns. The floorplan stage now sets dont_touch on each driver and its
output net and feeds it from a ``buf_8`` beside it, which brought the slews
to about 0.05 ns on placement estimates. Run s01 measured them again after
routing.
