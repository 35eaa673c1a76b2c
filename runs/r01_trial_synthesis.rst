Run r01: trial synthesis and the lane count
===========================================

The whole RTL was synthesized for sky130 at ss_100C_1v60 with the functional
constraints, at the planned 8 lanes and, with the same script and only the
``LANES`` parameter changed, at 7 and 9 lanes. The RTL was that of commit
4f18b96. Counts are taken from ``cells.txt`` beside each netlist.

.. list-table:: Synthesized cells against the lane count
   :header-rows: 1

   * - LANES
     - Cells
     - Without buffers and ties
     - Round from idle (cycles)
     - Worst synthesis slack (ns)
   * - 7
     - 36,680
     - 36,422
     - 41,960 (limit 33,768)
     - +0.015
   * - 8
     - 38,778
     - 38,499
     - 33,614 (bench)
     - +0.197
   * - 9
     - 41,357
     - 41,080
     - 33,768 by formula
     - +0.251

Each lane adds about 2,100 cells. The count nearest the planned 37,000 is at
7 lanes (0.9 % under), but 7 lanes need five correlator passes a chain, so a
round takes 256 x 5 x 32 + 1,000 = 41,960 cycles, which misses the
specification's round limit of 33,768 cycles. That limit is a target of the
block and is not relaxed, so ``LANES`` stays at 8, 4.8 % above the planned
count and well inside the ceiling of 74,000 cells. Nine lanes would buy
nothing, because P stays at 4.

Worst paths at 8 lanes, from the synthesis estimate::

  u_dft.twiddle_odd[9] -> u_dft.qs_high_odd[23]                slack 0.197
  u_correlator.g_lane[5].u_lane.acc_q[0] -> ...acc_q[26]       slack 0.214
  u_dft.tap_even[4] -> u_peak_finder.eq_low[22]                slack 0.234

The IHP reference netlist of the same RTL has 55,082 cells (50,891 without
buffers and ties) and meets 12.5 ns at slow_1p08V_125C with +0.860 ns after
synthesis (``make ihp-check``, no sky130 cell in the netlist). Its hold, with
ideal clocks, reads -0.715 ns and is not judged, because the IHP netlist is a
synthesis-only reference.
