===========================================
e01: FIRST_ERROR as an ECO on the 1.0 layout
===========================================

Release 1.1 adds the read-only FIRST_ERROR register (0x103) without
rebuilding the 1.0 layout. The RTL change is ``eco/first_error_rtl.patch``,
applied by ``make eco-sources`` to a copy of the frozen sources. The layout
change is ``flow/first_error.tcl``, run by ``make eco-layout`` on the 1.0
final database (``build/final/mitosis_cre.odb``, run s09) into
``build/eco/final``.

Estimate
========

The estimate was written from the script's cell list before the first sign-off
of the 1.1 level. Four trial runs of the stage came first, on the same day and
the same 1.0 database, and shaped both the script and the nets figure:

- Trial 1 let a general repair round follow the first route. 77 slew misses
  on the new logic led to 84 hold buffers and 27 resized 1.0 hold buffers,
  because the hold repair padded every endpoint to its margin. The script now
  repairs only where the first round leaves a miss, with no hold margin.
- Trial 2 showed the misses: the mismatch term on a one-drive cell, and the
  new ingress flops' outputs, which run about 300 um to the register bridge
  (1.16 ns against 1.0 ns). The script now buffers the mismatch term, uses
  drive-2 flops there and drive-4 gates for the read select and load terms.
- Trial 3 routed clean with no second round (68 cells, 125 touched nets).
- Trial 4 renamed the new gates (``_cell``), because a cell and a net of one
  name stopped the sign-off's netlist reader. Its frozen check, run alone,
  gave 68 cells added, none moved, removed or resized, and 259 nets rerouted:
  the router reroutes about one neighbour for each touched net.

Two more runs of the stage followed the estimate. The first 1.1 bench showed
that the ring stop still answered 0x103 itself (below), so the stage gained
the ring-stop change, first as an and3 input moved onto a neighbouring net of
the same gate. On that layout the block model's setup arcs of
``ring_in_addr[2]`` and ``[3]`` read 28.7 ps above flat timing, over the
model check's 20 ps, because the model's writer and the timer treat an and3
with two inputs on one net differently. The input is now tied high by one
conb_1 instead, and every arc is again within 20 ps.

.. list-table:: Estimate and goals
   :header-rows: 1
   :widths: 22 18 60

   * - Figure
     - Estimate
     - Basis
   * - cells_added
     - 75
     - 68 cells by construction (26 in the ingress, 42 in the register
       bridge) and up to 7 repair buffers, as trial 2 needed. The ring-stop
       change added one tie cell after the estimate.
   * - nets_rerouted
     - 250
     - 125 nets whose pins change (68 new, 57 of 1.0) and about as many
       neighbours that the router takes up again. The ring-stop change
       added two (the tie net and the and3's old input net) after the
       estimate.
   * - cells_moved
     - 0
     - Every 1.0 cell is locked during legalization

The sign-off goals are twice the estimate: cells_added at most 150,
nets_rerouted at most 500, cells_moved 0.

The change
==========

.. list-table:: Cells added by ``flow/first_error.tcl``
   :header-rows: 1
   :widths: 30 12 58

   * - Group
     - Cells
     - Function
   * - Ingress index flops
     - 10
     - ``error_burst_chain_reg``, ``error_sample_chain_reg``
       (sdfxtp_2), on the ingress gated clock
   * - Ingress logic
     - 16
     - Burst chain mux (5), hold muxes (10), mismatch buffer (1)
   * - Bridge index flops
     - 10
     - ``first_burst_chain``, ``first_sample_chain`` (sdfxtp_1), on the
       bank gated clock
   * - Bridge logic
     - 32
     - Load term (4), bank gate enable (1), hold muxes (10), 0x103 read
       decode (5), read merge (11), error merge (1)
   * - Ring stop
     - 1
     - Tie cell on the core-register decode

The ring stop of 1.0 answered a read of 0x103 itself with error = 1, because
its decode of the core registers excluded addr[1:0] = 3. That term enters one
and3 of the ring stop, whose addr[1:0] input is tied high by a new conb_1, so
the ring stop passes 0x100 to 0x103 to the core.
The bench of release 1.1 found this: every one of its runs failed on the first
patch, which changed only the ingress and the register bridge.

The read path of 1.0 is kept and the register is merged into it. A 1.0 read
of 0x103 loaded 0 into ``ack_rdata_reg`` and 1 into ``ack_error_reg``, so each
field bit is ORed into its ``ack_rdata_reg`` input and the error bit is
cleared under the 0x103 decode. The final-netlist proof (eqcheck through
``make eco-checks``) shows the result equal to the patched RTL.

The new flops take the clock and scan enable of their nearest register of the
same unit and gate. They are stitched into the scan chains after a register of
their own unit and clock: the ten ingress flops between ``chain0[1]`` and
``chain_error_reg`` in chain 6, the ten bridge flops between
``ack_rdata_reg[10]`` and ``ack_rdata_reg[11]`` in chain 7. The chain
lengths become 814, 814, 815, 815, 815, 815, 825 and 825 flops, chain 7 also
holding its ring-to-core lockup latch (``build/eco/final/scan_chains.txt``,
traced by the floorplan check).

.. image:: ../doc/images/mitosis_cre_eco_change.png
   :alt: The region from x 940 to 1400 um and y 380 to 680 um of the 1.1 layout, new cells and wires highlighted

The picture shows the ingress cluster at the left and the register-bridge
cluster at the right, with the ten index lines between them
(``make eco-picture``).

Figures of the stage
====================

.. list-table:: The stage's own timing (the flow's extraction, about 0.2 ns pessimistic for setup)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 start
     - After the change
   * - Setup WNS, every mode, ss
     - +0.888 ns
     - +0.888 ns
   * - Hold WNS, every mode, ff
     - +0.135 ns
     - +0.135 ns
   * - Slew and load violations
     - 0
     - 0
   * - Worst SRAM address slew, ss
     - 0.0375 ns
     - 0.0375 ns
   * - Run time
     - 
     - 16 s of stage time, about 2 minutes with stream

Sign-off of the 1.1 level
=========================

Run s11 signed off the first 1.1 layout (without the ring-stop change) with
``make eco-signoff``: 30 checks passed, and only the record check failed,
because ``runs/signoff.csv`` had no 1.1 rows yet. Its frozen check gave 68
cells added, none moved, removed or resized, and 259 nets rerouted.

Run s12 signed off the layout with the ring-stop change (the and3 input
moved onto its neighbour's net) with ``--record``: SIGNOFF PASS, 30 checks,
68 cells added and 245 nets rerouted. Its figures are the 1.1 rows of
``runs/signoff.csv``. The project's checks on that layout then found the
model's 28.7 ps setup error described above, which the tie cell mended.

::

    SIGNOFF PASS mitosis_cre_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: cells_added=68 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=245

The release run s13 built the 1.1 level from a clean clone of bf1c760, with
the tie cell, and signed it off with ``--release``: SIGNOFF PASS, 31 checks,
the record check comparing all 16 figures with the rows of run s12.

::

    SIGNOFF PASS mitosis_cre_eco: 31 passed; not applicable: rebuilt, levels, faults
    figures: cells_added=69 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=261

.. list-table:: Sign-off figures before and after the change (run s13, both levels)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 level
     - 1.1 level
   * - Setup slack, func at ss
     - +1.0568 ns
     - +1.0568 ns
   * - Setup slack, shift at ss
     - +2.4026 ns
     - +2.3993 ns
   * - Hold slack at ff
     - +0.1240 ns
     - +0.1261 ns
   * - Clock skew, port skew
     - 0.215 ns, 0.116 ns
     - 0.216 ns, 0.115 ns
   * - Clock pin slew (typical corner)
     - 127 ps
     - 132 ps
   * - Placed cells, cell area
     - 45,618, 477,502 um2
     - 45,687, 478,509 um2
   * - Utilization
     - 46.50 %
     - 46.52 %
   * - Wire length
     - 2,427,447 um
     - 2,436,585 um
   * - Power in the workload (estimate)
     - 92.69 mW
     - 92.72 mW
   * - Static IR drop (estimate)
     - 0.247 % (4.44 mV)
     - 0.247 % (4.44 mV)
   * - Worst SRAM address slew, flow's extraction
     - 0.0375 ns
     - 0.0375 ns
   * - Electrical check (slew, load, fanout)
     - pass
     - pass

The 1.0 column equals run s09. The worst func setup slack is the same at both
levels.

Run time
========

In run s13 the 1.0 layout took 82 s from the synthesized netlist to its GDS
(02:22:12 to 02:23:34), and the 1.1 change 26 s for the stage and its
stream (19 s of stage time in ``first_error_summary.rpt``). The sign-off
of each level took about 40 minutes, most of it DRC.

Not checked
===========

The nets figure counts every net whose wires differ from the start, so it
includes the neighbours that the router took up again, and the stage cannot
hold those wires. No timing view of the new cells is typical-only, but every
path through an SRAM stays an estimate, as at 1.0.
