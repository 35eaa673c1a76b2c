Run r05: the forced framing search after power-on
=================================================

The second review's first case asked that a round of 32 chains, sent right
after the engine is enabled at a burst boundary, give all 512 result words.
With the RTL of RTL freeze (commit 4b1333f) it did not, at the first start
after power-on: the flag that forces the framing search was set by every core
reset and cleared only at a start, so that first start searched for a change
of chain index, discarded chain 0's burst and framed the round from chain 1.
A stream of one chain was never framed after any core reset. The testbench
of that time worked around it by starting and stopping the engine once
before the workload's measured round.

A forced search is needed only when the engine restarts by itself with ENABLE
held at 1 across a core reset, because the front-end may then be in
mid-burst (review finding DR4). Once the core has seen ENABLE at 0 after the
reset, software starts the engine itself and sets ALIGNED as it knows best.
The RTL change of commit 677db82 drops the flag as soon as the settled enable
synchronizer reads 0, from the third clk cycle after the reset.

The testbench (commit 3175fe7) now enables the workload straight after
power-on and requires its first word to be chain 0, group 0; the framing run
resets the core in mid-burst with ENABLE held at 1 (the search must discard
every later sample of a single-chain stream) and then restarts with ENABLE
written 0 and 1 and ALIGNED = 1 (the first sample must be sample 0). Two wrong
versions of the bridge, built in a scratch folder only, showed the new checks
bite:

.. list-table::
   :header-rows: 1

   * - Bridge
     - Runs that fail
   * - As at RTL freeze (every first start after a core reset searches)
     - workload, both_resets, clear
   * - Flag dropped on ENABLE low without waiting for the synchronizer
     - core_reset (DISCARD_COUNT 0, expected 269), framing

With the change, all 11 runs pass in Verilator and in the four-state
simulator, the round from the very first start is 33,614 cycles, coverage is
99.37 % of lines and 99.34 % of branches, mutants are 29 of 30 and 16 of 20,
and the gate-level runs pass on the synthesized netlist from three random
starts and from all ones. Run s04 then signed off the rebuilt layout.
