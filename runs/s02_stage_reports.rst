Run s02: stage reports and the review's layout items
====================================================

These excerpts come from the stage reports of the layout that run s02 signed
off (``build/<stage>/timing_summary.rpt`` and ``build/groute/congestion.rpt``).
Stages up to global route are timed on estimates, route and final on
extracted wires, every stage in both modes at ss (setup) and ff (hold).

.. list-table:: Worst slack by stage (ns; TNS 0 after the tree)
   :header-rows: 1

   * - Stage
     - func setup
     - func hold
     - shift setup
     - shift hold
     - Runtime (s)
   * - place
     - -0.151
     - n/a
     - +6.232
     - n/a
     - about 10
   * - cts
     - +0.586
     - +0.150
     - +2.915
     - +0.150
     - 24
   * - groute
     - +0.758
     - +0.150
     - +2.846
     - +0.150
     - 15
   * - route
     - +0.481
     - +0.103
     - +2.838
     - +0.103
     - 16
   * - final (ECO, nothing to fix)
     - +0.481
     - +0.103
     - +2.838
     - +0.103
     - 11

The 139 slew violations that every stage after the tree reports are the SRAM
address pins against their 0.04 ns limit (the 140th address bit is a
constant). Sign-off then read the layout at +0.679 ns setup and +0.105 ns hold.

Global route, with adjustments of 45, 35, 15 and 15 % on met1 to met4::

  Overflow of the first routes: 9895 tracks on 5709 gcell edges, 1463 edges short of tracks.
  41 gcell edges exceed the adjusted capacity by 48 tracks; all have free tracks.
  Layer   Resource   Demand   Usage (%)
  met1      596375    76128   12.77%
  met2      599891   147071   24.52%
  met3      514101    86998   16.92%
  met4      361601    39433   10.91%
  Tightest area (2070.0, 731.4) (2097.6, 759.0) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing then ended with 0 violations. The congestion picture
(``doc/images/congestion_groute.png``) shows the band's cell clusters and the
mouth of the south pin gap as the hottest places, which is where the ring,
clock and reset nets enter (review finding DR7).

Review findings DR6 to DR9 in this layout:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - What run s02 shows
   * - DR6
     - Port outputs come from flops near the pins; sign-off's clocks check
       holds the port registers within 2 % of the period of the mean arrival
       (port skew 0.173 ns), and the bench asserts that every output changes
       only at its clock edge after reset has acted.
   * - DR7
     - The south gap is 181.24 um wide, the global route has no real overflow,
       and its tightest area is 97 % full.
   * - DR8
     - The 140 limited SRAM address pins read 0.046 to 0.049 ns at ss with
       ``clkinv_16`` at each pin (``build/final/sram_address_slew.rpt``), and
       are listed as macro pins.
   * - DR9
     - The grid check passed 7 of 7 items and the routing check found no
       short, with met4 straps stopping at the macro halos, at least one met4
       pair in every channel, and met5 over the macros; the drop is 0.25 %.
