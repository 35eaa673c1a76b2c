Run r02: the testbench in four-state simulation
===============================================

All ten testbench runs passed in Verilator, which starts every register and
memory word at a defined value, but every run failed in the four-state
simulator (``make sim``, RTL of commit 3253842).
The first result word of the workload run came out as 00000000 against
0033f6f8, and in the random run ``res_data`` later turned unknown while the
port was stalled.

Starting every register at 0 made the runs pass, and so did giving only the two
averages memories random start contents. The averager folded a fresh chain by
setting its shift to zero, so the new average was old + (tap - old), which is
the tap in two-state arithmetic but unknown when the old word was never
written. A real memory holds some value, so silicon would not fail, but the
required four-state run would, and a gate-level run from a random start could
as well.

The fix takes zero as the old average of a fresh fold (commit 6995b32). After
it, all ten runs pass in the simulator and in Verilator, and the sign-off bench
still reports a round of 33,614 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (four-state)
     - After (four-state)
   * - workload, random x 2, disable, core_reset, ring_reset, both_resets,
       errors, clear, framing
     - 0 of 10 pass
     - 10 of 10 pass
