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
