Run r04: first pass to GDS, and both modes from placement on
============================================================

The first pass from placement to GDS timed only the functional constraints
in its repairs. Timed afterwards in the shift mode, it failed: hold -0.563 ns
from ``ring_clk`` to ``clk`` flops at the lockup latches, and setup -0.937 ns
on the ``rst_n`` reset net, which was a 20-deep chain of slew buffers that
nothing timed in func because scan_mode held the bypass off. Sign-off also
counted 752 slew misses on the ``scan_en`` buffer tree (up to 11.7 ns),
because repairs leave a net under case analysis alone.

Every stage from placement on now reads both SDCs as modes, so the tree, the
repairs and the ECO see shift too, and the flow frees ``scan_en`` from the
functional case analysis during repair. Sign-off still holds it constant in
each mode.

The table is the pass on the flow of commit c785255 with the netlist of
commit 4b1333f, in the build folder. Route and final are timed on
extracted wires, the earlier stages on estimates. WNS and hold in ns, TNS was 0
in every stage after the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup ss
     - func hold ff
     - shift setup ss
     - shift hold ff
     - Design area (um2)
   * - place
     - -0.023
     - n/a
     - +5.386
     - n/a
     - 2,585,613
   * - cts
     - +0.695
     - +0.150
     - +2.902
     - +0.150
     - 2,590,768
   * - groute
     - +0.544
     - +0.150
     - +2.595
     - +0.150
     - 2,593,500
   * - route
     - +0.310
     - +0.106
     - +2.609
     - +0.106
     - 2,594,401

Global routing used adjustments of 0.45, 0.35, 0.15 and 0.15 on met1 to met4.
No real track overflowed; 28 gcell edges stayed over the adjusted capacity by
32 tracks in all, and the tightest area is the mouth of the south pin gap at
about (1270, 511) um, where the ring, clock and reset nets enter. The
congestion picture is ``doc/images/congestion_groute.png``. Detailed routing
ended with 0 violations after 6 iterations (1,624 at the first), and
check_antennas found nothing after 196 diodes and 163 repeaters were added at
global route.

The SRAM clock pins were first taken off the tree and hung on the nearest
leaf after it, as for the other kits. The ``clk1`` pins face the die edge, 85
to 1,190 um from any leaf, and their slews reached 0.90 ns. Kept as sinks of
the tree, they land within -0.005 to +0.206 ns of the registers' mean
arrival, and the tree stage now stops when a pin is more than 0.3 ns off.
