=============================
Mitosis-CRE integration notes
=============================

Mitosis-CRE is delivered as one hard block for sky130 (sky130_fd_sc_hd) with
its eight SRAM macros inside. This note tells you what you receive, how the
block sits in your floorplan and what the top level must provide. The ports
and registers are given in the *Mitosis-CRE interface* document and the
design in the *Mitosis-CRE specification*.

Views
=====

``make handoff`` writes the views of the final layout into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``mitosis_cre.gds``
     - Layout, with the kit's cells and SRAMs, pin shapes on the pin
       datatype
   * - ``mitosis_cre.lef``
     - Abstract: outline, pins, obstructions on met1 to met5
   * - ``mitosis_cre.v``
     - Final netlist, scan chains included
   * - ``mitosis_cre_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Block timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
       each written in its own session from the extracted wires
   * - ``mitosis_cre_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics with the sky130 max, nominal and min extraction rules
   * - ``mitosis_cre.sdc``
     - The block's functional constraints, files inlined

The IHP reference netlist is ``build/synth_ihp/mitosis_cre.v`` from
``make synth-ihp``, and ``make ihp-check`` writes its timing report at
slow_1p08V_125C (``timing_paths.txt``, ``timing_endpoints.txt`` and
``timing_hold.txt`` beside it) and checks that it holds no sky130 cell.

The timing models were written from constraints without ``set_driving_cell``,
so their arcs do not count a port driver. The SRAMs have a typical Liberty
view only, so every model figure on a path through a macro is an estimate,
and the models carry the macros' 10 % derate.

The SDC measures port budgets from the mean clock arrival at the block's
registers through the ``at_mean_arrival`` procedure of the sign-off tool
(``/opt/signoff/sdc.tcl``). Outside that environment, replace each such line
with ``-clock`` and the clock's insertion delay from the clock report.

Placement in the top
====================

The die is 2,941.24 x 1,961.12 um (3:2) and the core 2,909.96 x 1,939.36 um.
Pins are on met2 (south) and met3 (west and east) at these places:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, at band height
     - ``cap_*``, ``scan_*``
   * - East, at band height
     - ``res_*``
   * - South, pin gap between ``u_ref_mem0`` and ``u_avg_mem0``
     - ``ring_in_*``, ``ring_out_*``, ``clk``, ``rst_n``, ``ring_clk``,
       ``ring_rst_n``

Signals use met1 to met4 inside the block. The block's supply nets are
``VDD`` and ``VSS``, on horizontal met5 straps of 1.6 um, each net at a 27.2 um pitch,
that run from the west to the east edge of the die. Feed them at both strap
ends, since the drop analysis assumes exactly that. Your top-level grid may
cross the block on met5 only where it joins those straps.

Clocks and resets
=================

``clk`` must run at 80 MHz at most and ``ring_clk`` at 20 MHz at most, with no
phase relation in functional mode. In shift mode the tester drives both at
50 ns in phase. Both clocks must run while a reset is held, and each reset
pin must stay low for at least 8 ``ring_clk`` cycles (400 ns). The clock
insertion delay inside the block at ss is about 3.8 ns for ``clk`` and 1.9 ns
for ``ring_clk``; the port budgets already count from the mean arrival, so your
top balances the block's clock pins as ordinary sinks with that latency.

Test
====

``scan_mode`` and ``scan_en`` must be 0 in functional mode. In shift mode both
are 1 and the eight chains run from ``scan_in[i]`` to ``scan_out[i]`` with 814
or 815 flops each. The chains are stitched by placement, so their order
follows the layout and is listed in the layout's chain report. Where a chain
passes from ``ring_clk`` flops to ``clk`` flops it goes through a lockup latch
(one in the current layout).
