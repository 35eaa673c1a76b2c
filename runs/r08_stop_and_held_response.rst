==========================================================
r08: samples at the stop and the ring node's held response
==========================================================

Two faults of the RTL that every level shares were found at commit 5cb565b
on revision B, at LANES = 8 and also at LANES = 12 with RING_ID = 15, in the
sky130 and IHP wrappers alike.

Samples at the stop. The ingress popped the sample registered from the port
(``in_valid``) and the skid buffer only while ``running`` was 1, emptied the
skid buffer and reset the burst state while it was 0, and loads
``cap_ready_reg`` from ``running``, one cycle after it. Counted from the
ring_clk edge R that takes a CTRL write of 0, a sample is still transferred at
the third and fourth rising clk edges (c3, c4), and both were lost, as were
the samples that waited in the skid buffer behind two busy capture buffers. A
burst completed by such a sample gave no words and was not counted, a
mismatch among them set no CHAIN_ERROR, and a discard was not counted. A ring
reset, which clears ENABLE, did the same.

Held response. The ring node started a request for any core-side frame when
no request was in flight, whether or not it held a response, and the start
dropped the held response. Two frames that pass the node in turn, more than
about 5 ring_clk cycles apart both ways, then drop each other's response on
every pass, and neither is ever served. The interface's Core-side frames table
stated that rule, so the table changed with the RTL.

Mend and tests
==============

One RTL patch after the gating patch (``lp/stop_and_held_response_rtl.patch``,
commit 9eac845) changes revision B alone:

- The ingress pops and pushes whether ``running`` is 1 or not, keeps the skid
  buffer across the stop, and drops the unfinished burst only once it is
  stopped, holds no sample and ``cap_ready_reg`` is 0.
- The ring node starts a request only with no response held, and a held
  response is dropped only by its own frame or a reset.

Revision B's bench patch adds ``stop_samples`` to the ``disable`` run and
``core_frames`` to the ``drain`` run, because the sign-off takes twelve runs
at most. The tests were written from the interface's rules without the RTL
change. Each run took a few seconds in the simulator at ``+period_ns=10``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - RTL of 5cb565b
     - Mended RTL
   * - ``stop_samples``
     - BENCH FAIL, stopped after 20 misses, among them ``MISS BURST_COUNT 3,
       expected 4`` (last sample at c3), ``MISS FIRST_ERROR reads 00000000
       (clear), expected 80001712``, ``MISS DISCARD_COUNT 201, expected
       203`` and ``MISS CTRL write 2 clk cycles after cap_ready fell:
       CORE_STATUS 02, expected 06``
     - BENCH PASS, also with seeds 1 to 8
   * - ``core_frames``
     - BENCH FAIL, ``MISS ring of 24, B 12 behind A and 12 ahead: A read of
       100 not served in 40 passes (960 ring_clk cycles)``; all ten spacings
       with the frames more than 5 cycles apart both ways livelock
     - BENCH PASS; the first frame is served at its second pass and the
       other at its third in all fifteen spacings
   * - The twelve released runs
     - BENCH PASS
     - BENCH PASS; before ``disable`` and ``drain`` took the new tests, their
       logs equalled line for line those of the bench without the patch

In CI at commit 2757909 revision B's probe bench failed the ``drain`` run in
the sign-off's coverage and mutant checks (``Assertion failed in
tb_mitosis_cre_probes_lp: stretches missing``), because ``core_frames`` loaded a reference sequence that
the run had not loaded, and the probe bench judges one table stretch in a
run. From commit 5535f8d ``core_frames`` uses sequence 1, which ``drain``
loads, and both tests still fail on the RTL of 5cb565b and pass on the mended
RTL, in the bench and in the probe bench.

The sign-off run s31 then failed its gate-level check on ``drain`` alone
(``MISS ring of 32, B 6 behind A and 26 ahead: B read of 425 returned
68068a25, expected 00000000``): ``core_frames`` read a word of reference
sequence 0, which the run never writes, and the gate-level runs start the
memories at random. From commit 16126b7 it reads a word of sequence 1. The
``drain`` run then passed on the RTL and, with registers started at random
from seeds 1 and 2, on the synthesized netlist in the simulator.

Mutants
=======

Nine mutants of the mend were written as patches
(``tests/cases/stop_mend_mutant_*.patch``) and run by ``make lp-mutants``
beside the gating mutants. Two first survived every run: a push into the skid
buffer that still needs ``running``, whose trigger is a sample transferred
after the stop behind full capture buffers, and a burst drop that does not
wait for cap_ready to fall, which needs a lone transfer on the last ready edge
after a gap. ``stop_samples`` then gained two trials, a burst's last sample
alone on each edge from c1 to c6, and the skid buffer filled at the stop
itself behind a held result port (commit c151e5a). Both mutants then fail the
``disable`` run (``MISS early skid stop, sample 1 placed at c3: CORE_STATUS
02, expected 06`` and ``MISS 1 bursts and 0 words still owed after 4097
cycles``), and the other seven fail as before. A tenth mutant, a held response
also dropped at a request start, is equivalent to the mend, because a start
now needs no response held, and was left out.

What was not checked
====================

- No run takes a synchronizer's third edge. The checks allow the later edges.
- A master that stops resending an unserved core-side frame blocks every
  other core-side access until a reset. The interface forbids it, and no test
  drives it.
- The ``first_error`` run's stop trials accept a completed or a dropped burst
  at each release offset, which the mend no longer allows. They were left as
  released, and the new trials judge that case.
