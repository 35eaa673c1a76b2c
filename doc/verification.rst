========================
Mitosis-CRE verification
========================

The block is verified by one self-checking top-level testbench,
``tb_mitosis_cre`` in ``tb/tb_mitosis_cre.sv``, and a bit-exact reference
model, the package ``cre_model`` in ``tb/cre_model.sv``. Both were written
from the *Mitosis-CRE specification* and the *Mitosis-CRE interface* alone,
without reference to the RTL. The design stands once, as instance ``dut``,
with its default parameters (``LANES`` = 8, ``RING_ID`` = 0). The bench keeps
its own copy of both values, reaches no signal inside ``dut``, uses no DPI and
writes no files. It holds ``scan_en``, ``scan_mode`` and ``scan_in`` at 0
and leaves ``scan_out`` unchecked, because the layout stitches the scan
chains to those pins.

A second bench, ``tb_mitosis_cre_probes`` in ``tb/tb_mitosis_cre_probes.sv``,
wraps the first one and adds checks at the pins of the clock gates, the
memories and the core's reset mux inside the design (section "Probe bench").
The main bench gives it only the name of the stretch under way and a count of
table accesses.

Release 1.1 adds the FIRST_ERROR register. The 1.0 sources are frozen, so the
1.1 bench is the 1.0 bench with ``eco/first_error_tb.patch`` applied after the
RTL patch. ``make eco-sources`` builds both in ``build/eco/src``, and
``signoff/mitosis_cre_eco.toml`` signs off that level with the runs listed in
``designs/mitosis_cre_eco.json``. The 1.1 bench adds one run, ``first_error``,
and checks FIRST_ERROR in every run.

Release 1.4 makes a CLEAR clear DISCARD_COUNT and BURST_COUNT at the level
``mitosis_cre_100_meco``. Its bench is the grade's bench with
``meco/clear_counters_tb.patch`` applied after the RTL patch
``meco/clear_counters_rtl.patch``, both built in ``build/meco/src`` by ``make
meco-sources``. ``signoff/mitosis_cre_100_meco.toml`` signs off the level with
the runs of ``designs/mitosis_cre_100_meco.json``. The 1.4 bench changes the
counters of the ingress model in every run, and its ``clear`` and
``first_error`` runs go on with the tests of the change (section Release 1.4
bench). Three proofs, the mutants of the change and the checks of the spare
cells follow it.

Testbench
=========

The bench plays three parts around the block. On the capture port it acts as
the front-end, replaying bursts from a queue of samples. On the result port it
is the sink, and it can stall. On the register ring it is the master, which
writes and reads registers and loads the tables. A model of the ingress frames
every accepted sample as the core must. Each completed burst goes to the
reference model, which turns it into the 16 result words that the result port
must deliver next.

.. list-table:: Parts of the bench
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Behaviour
   * - Clocks
     - ``clk`` has the period given by ``+period_ns`` (12.5 ns in every
       sign-off run). ``ring_clk`` runs at 50 ns plus 12 to 28 ps, chosen by
       the seed, and starts at an odd offset. Its phase therefore walks
       across ``clk`` during a run.
   * - Front-end
     - Offers the head of its queue, with random gaps when the run asks for
       them. ``cap_data`` carries random bits whenever ``cap_valid`` is low.
   * - Result sink
     - Holds ``res_ready`` low at random, and for long stretches of 1,200 to
       3,000 cycles in some runs.
   * - Ring master
     - Sends one access of its own at a time and sends it again while it
       comes back unserved. In the other cycles it sends bubbles and passing
       frames (frames for other ring IDs, and frames of this block that are
       already served).
   * - Ingress model
     - Follows the framing rules: the search after a start, the chain of the
       first sample, ``CHAIN_ERROR``, and dropping of the unfinished burst at
       a disable or a reset. It also counts ``BURST_COUNT`` and
       ``DISCARD_COUNT``. It keeps its own ``search_forced``, which a core
       reset sets and which a start, or ENABLE at 0 after the reset, clears.
       Because ENABLE is 0 after power-on, the first start follows
       MODE.ALIGNED. From release 1.1 it also keeps the FIRST_ERROR word
       that the first mismatch after a core reset or ERR_CLEAR sets.
   * - Reference model
     - Computes correlation, scaling, averaging with the fresh flags, DFT,
       CORDIC and peak entry as the arithmetic section of the specification
       gives them.

Stimulus
--------

Every run draws its stimulus from its seed through its own random
generator. A run therefore repeats in Verilator, in the 4-state simulator and
on netlists. Without ``+seed``, the seed is derived from the run's name, so
runs differ from one another. The four reference
sequences hold random 8-bit samples. Each twiddle word holds
round(16384 cos a) and round(16384 sin a), with a = -2 pi k t / 32 for
tap t, where k = 2g - 16 for group g.

A burst of chain c passes the selected reference sequence through a two-tap
channel. The channel's delay is 1 + (7c + 5) mod 26 taps, its second tap
weighs (3c mod 8) / 8, and its gain is 5 + (c mod 4). The burst is then
rotated by about 0.61c radians and 24 LSB of uniform noise is added. The
peaks, fractions and phases are therefore meaningful and differ between
chains. Some bursts in the random runs are full-scale noise instead, which
drives the correlator's saturation.

Reference model
---------------

The reference model is a class, ``reference_model``. Its ``run_burst``
method takes a ``burst_record`` (the samples with the configuration that
the core captured at start) and leaves the 16 words in ``result_word`` and
the chain's entry in ``peak_entry``. ``mark_fresh`` and
``invalidate_peaks`` stand for CLEAR, and ``core_reset`` stands for a core
reset.

The bench hands bursts to the model only when the first word of a burst is
due. A CLEAR is recorded with two burst numbers: the first burst that
averages fresh, and the first burst whose peak entry survives the CLEAR.
The model applies both between the right bursts, even when the bench has
already captured the next burst.

Checks in every run
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rule
   * - Result words
     - Every word equals the model's next word, in the order in which the
       bursts were captured. A word that the model does not expect is a miss.
   * - Result handshake
     - Once ``res_valid`` is high, it stays high, with ``res_data`` and
       ``res_index`` unchanged, until a transfer.
   * - Clock edges
     - ``cap_ready``, ``res_valid``, ``res_data`` and ``res_index`` change
       only at a rising edge of ``clk``, and every ``ring_out_*`` only at a
       rising edge of ``ring_clk``.
   * - Ports in reset
     - ``cap_ready`` and ``res_valid`` are 0 while the core is in reset, and
       ``ring_out_valid`` is 0 while the ring is in reset. The bench counts
       a domain as surely in reset from its third rising edge after the pin
       falls until the first edge after the pin rises. Outside a reset these
       outputs are never unknown.
   * - Capture
     - The port accepts no sample while the engine is stopped. After a
       disable or a reset, the bench allows 40 cycles for the stop to take
       effect.
   * - Passing frames
     - A bubble comes back as a bubble. A passing frame comes back one
       ``ring_clk`` cycle later with every field unchanged. Frames may be
       lost only while the ring is in reset and for four edges after it.
   * - Own frames
     - An access to any address below 0x100 is served in its pass, whether
       the address is listed or not. An unserved frame comes back unchanged.
       A served write keeps its data. An access that is not served within
       400 attempts is a miss.
   * - Restart
     - When ENABLE is set again while earlier bursts still owe result words,
       no sample is accepted until the last of those words has been sent,
       because the engine starts only from idle and the core is not idle
       while words are queued.
   * - Watchdog
     - A run that is still going after 4 ms of simulated time fails.
   * - FIRST_ERROR (1.1)
     - Every answer to a read of 0x103 equals the ingress model's word. While
       VALID is 0 the whole word must be 0, otherwise bits [4:0], [12:8] and
       [31] are compared. The word from before the model's last change is
       also accepted when that change came after the read was sent, because
       the core takes a mismatch a few cycles after its transfer.

The probe bench adds the checks of section "Probe bench" to every run.

At quiet points the runs also read ``CORE_STATUS`` and compare RUNNING,
IDLE and the three sticky flags with the model, and compare ``BURST_COUNT``,
``DISCARD_COUNT`` and the whole peak table. For an entry that the model
holds invalid, only the valid bit is compared. From release 1.1 each
``CORE_STATUS`` read at a quiet point is followed by a read of FIRST_ERROR,
whose VALID must equal the CHAIN_ERROR just read.

Power-on
--------

The ports mean nothing until reset has been held for its minimum length with
both clocks running. The reset synchronizers have no asynchronous clear, so
the port flops keep their power-up values for the first few edges of each
clock. The bench therefore judges no output of a domain until that domain's
reset pin has been low for three rising edges of its clock. Until then it
samples no transfer on the capture or result port, checks no returned frame,
and ignores changes between edges and unknown values. From that edge on,
every check above applies for the rest of the run, through later resets too.
This matters on netlists, which the sign-off starts with every flop, memory
and bench variable at random values or at all ones.

Runs
====

Each run is selected with ``+test=NAME``. Every run comes out of power-on
reset, loads the reference sequences that it uses and the whole twiddle
table over the ring, and reads some words back. The findings named in the
fourth column are those of the *Mitosis-CRE design review*. The last column
gives the release that added the run.

.. list-table::
   :header-rows: 1
   :widths: 14 35 33 10 8

   * - Run
     - Drives
     - Checks
     - Covers
     - Release
   * - ``workload``
     - BURST_LEN 512, ALIGNED 1, a sample offered in every cycle and
       ``res_ready`` held high, for three rounds of chains 0 to 31. The
       engine is enabled straight after power-on, with the front-end at a
       burst boundary. With ``+idle_cycles=N`` the run then keeps the ports
       and the ring quiet for N cycles with the engine enabled, disables the
       engine and keeps them quiet for N cycles more.
     - The first word is chain 0, group 0, so the first burst after
       power-on gives its results and DISCARD_COUNT stays 0. Prints
       ``FIGURE round_cycles N`` for the first round, counted from the
       first sample accepted to the 512th word accepted. N must not exceed
       256 * P * 32 + 1,000 = 33,768. The second and third rounds must end
       exactly 32,768 cycles after the round before them. No sample and no
       word moves in the quiet stretches.
     - DR1, R1
     - 1.0
   * - ``random``
     - Three segments. Each has random legal BURST_LEN, WIN_OFFSET, REF_SEL
       and both shifts, 9 to 11 bursts of random chains (30% of them repeat
       the chain before), capture gaps of up to 40%, and result stalls of up
       to 50%. A chain then comes twice in a row while the result port is
       held off for 1,500 to 3,000 cycles. One segment uses CORR_SHIFT 0 to
       7, and one burst a segment is full-scale noise. It runs with two
       seeds.
     - Both IDLE bits read 0 during the hold-off. Results, counts and status
       after each segment, and the peak table at the end.
     - DR3
     - 1.0
   * - ``disable``
     - Config writes while enabled. A disable in the third burst, followed
       at once by a twiddle write, a reference write and a reference read.
       Then a new BURST_LEN and MODE (with ALIGNED 0), and ENABLE again
       while the pipeline is still draining.
     - The config writes answer with error, and the registers keep their
       values. The table accesses answer with error and set TABLE_ERROR, and
       STATUS and CORE_STATUS read not idle.
       The two complete bursts still match the model, so the tables were not
       changed. The unfinished burst gives no result. The search discards
       the rest of that burst, and DISCARD_COUNT equals the count. The
       refused twiddle word still holds its old value.
     - DR2, R2, R4
     - 1.0
   * - ``core_reset``
     - ``rst_n`` alone for the minimum length (eight ``ring_clk`` cycles)
       during ten twiddle writes, asserted 0 to 9 ``ring_clk`` cycles after
       the request. Then ``rst_n`` during twelve twiddle reads, asserted k
       ``clk`` cycles (k = 0 to 11) after the ring node takes the request,
       so that one of them lands in the cycle in which the bridge selects
       the memory. Then a reset at a random phase in the third burst of
       traffic, and a second one shortly after a long result stall, both
       with ENABLE held at 1. A ring read starts in the first ``ring_clk``
       cycle after each reset ends.
     - Accesses answer with error until the ring sees the core out of
       reset, then normally. An interrupted twiddle word holds its old or
       its new value, and other answers are not stale. An interrupted read
       answers with its word or with error, and the word reads back
       unchanged. The first start after the table-write resets follows
       ALIGNED. The restart with ENABLE held searches, and DISCARD_COUNT,
       the burst count since the reset, the results (all fresh) and the
       peak table (only chains seen since the reset are valid) match the
       model.
     - DR4
     - 1.0
   * - ``ring_reset``
     - ``ring_rst_n`` alone, asserted 0 to 10 ``ring_clk`` cycles (at a
       random phase) after an ENABLE write is requested, and 0 to 12
       cycles after a twiddle write is requested. Half the trials first
       leave the ring node holding a request or a response for another
       address. Then a ring reset in mid-traffic, and a restart with the
       search.
     - CTRL returns to 0, the configuration registers keep their values,
       the core ends stopped, idle and free of CONFIG_ERROR, and no request
       stays busy. The interrupted twiddle word holds either its old or its
       new value. After it is written back, it still holds that value 30
       cycles later, so no stale write arrives. Another twiddle word and a
       peak entry read correctly. The frame sent in the first cycle after
       each reset passes unserved and is sent again.
     - DR5
     - 1.0
   * - ``both_resets``
     - Both reset pins for the minimum length during six twiddle writes, as
       in ``ring_reset``. Then both in mid-traffic, first at the same
       instant and then up to 30 ns apart, each time followed by a restart.
       Before the first restart the front-end moves to the next burst
       boundary. The second restart uses ALIGNED 0.
     - The edge, reset and handshake checks above. CTRL returns to 0 and the
       configuration is kept. The first restart discards nothing, because
       the ring reset has cleared ENABLE before the core leaves its reset.
       The second searches, and the results match the model.
     - DR6
     - 1.0
   * - ``errors``
     - Six illegal pairs of BURST_LEN and WIN_OFFSET while the front-end
       offers samples. The legal corners 288/1 and 512/225. A burst whose
       chain index changes at a random sample. Table accesses while running.
       Twenty-two addresses outside the map, on both sides of 0x100 and next
       to every decoded range, and writes to the read-only registers. Passing
       frames in 45% of the ring's cycles. In release 1.1, 0x183 takes the
       place of 0x103 among the addresses, and FIRST_ERROR joins the six
       read-only registers.
     - CONFIG_ERROR with no start and no sample taken, CHAIN_ERROR with the
       burst still processed, TABLE_ERROR, and each flag cleared by
       ERR_CLEAR. After a refused start, ERR_CLEAR with ENABLE still set
       leaves CONFIG_ERROR clear and the engine stopped, because the core
       tries to start once for each rise of ENABLE. A peak-table read while
       running succeeds. Every illegal access answers with error and changes
       nothing.
     - R4
     - 1.0
   * - ``clear``
     - Two rounds over five chains. A burst of one chain, with its next
       burst right behind it, and CLEAR written about 800 cycles after the
       first burst is captured. At that point the first burst is in its
       fourth pass and the second has not started. Then a CLEAR on an idle
       pipeline.
     - The first burst averages normally. The next burst of every chain
       starts fresh. Peak entries written before the CLEAR read invalid, and
       those written after it read valid with the model's tap and fraction.
     - R3
     - 1.0
   * - ``framing``
     - A start with ALIGNED 0 while the front-end is in mid-burst, then a
       start at a burst boundary, then a single chain with ALIGNED 1. Then
       a core reset in the middle of that stream with ENABLE held at 1, and
       ENABLE written to 0 and to 1 again, with the stream replayed from a
       burst boundary.
     - The first search discards the rest of the burst and the second
       discards a whole burst, and DISCARD_COUNT matches. Every burst of the
       single-chain stream gives 16 words. After the core reset the forced
       search discards every later sample of the stream, and BURST_COUNT
       stays 0. After ENABLE is cleared and set, the first sample is sample
       0 and every burst gives its words.
     - R1, DR4
     - 1.0
   * - ``drain``
     - BURST_LEN 300 and ALIGNED 1. With the result port held, one chain
       comes twice and two other chains follow. The averager then holds the
       repeated chain for the back end, and the correlator waits at a pass
       boundary. The engine is stopped, a twiddle read and a reference write
       are tried, and ENABLE is set again before the port is released. Then
       the engine is stopped in a burst while the burst before it is
       correlated, and enabled again with BURST_LEN 330 and ALIGNED 0 while
       that burst drains.
     - STATUS.IDLE and CORE_STATUS.IDLE read 0 while words are held and while
       bursts drain. RUNNING reads 0 from the stop until the drained words
       have been sent, even with ENABLE set again. The table accesses answer
       with error and set TABLE_ERROR. After each restart no sample is
       accepted before the last drained word. The burst that waited at the
       pass boundary matches the model, and the search discards the rest of
       the dropped burst. A twiddle read answers without error once the
       engine is stopped and idle.
     - DR2, DR3, R2
     - 1.0
   * - ``first_error``
     - BURST_LEN 288 and ALIGNED 1. Bursts with mismatches at chosen
       samples: the first at sample 1 to 40 with more after it, a burst
       named by a first sample that differs from all the others, and a
       mismatch on the last sample, each after an ERR_CLEAR. Then three
       races, each swept over 16 offsets in clk cycles: ENABLE cleared
       around the last sample of a burst, which carries a mismatch (one
       sweep), a mismatch against an ERR_CLEAR write while an earlier one is
       held (three sweeps, inside one burst of 512), and a mismatch against
       a FIRST_ERROR read and a CORE_STATUS read (two sweeps each). For the
       races the front-end offers one sample at a time. Then a ring reset
       and a core reset alone, a core reset and a ring reset in traffic with
       mismatches, and a core reset with ENABLE held while a stream whose
       first three samples carry three chain indices waits at the port.
     - FIRST_ERROR holds the burst index and sample index of the first
       mismatch with VALID = 1, through later mismatches and across a stop
       and the next start. It reads 0 after ERR_CLEAR and then takes the
       next mismatch. At the stop, VALID must follow BURST_COUNT, because
       the burst completes exactly when its last sample is taken before the
       stop. Against ERR_CLEAR the answer is 0 or the new mismatch, never
       the held one. A read in the cycle of a mismatch answers the old or
       the new value, and the next read the new one. Each race must show a
       step between two neighbouring offsets, which puts the two events in
       one clk cycle. The earliest read after each core reset answers 0, the
       first read after each ring reset answers the held word, and the
       waiting stream gives the second and third samples' indices.
     -
     - 1.1

Probe bench
===========

``tb_mitosis_cre_probes`` holds ``tb_mitosis_cre`` as instance ``bench`` and
takes the same runs and options. Its probes are bound into the kit cells and
SRAM macros that the RTL instantiates: the nine ``sky130_fd_sc_hd__sdlclkp_1``
clock gates, the eight memories and the core's reset bypass mux. These keep
their instance names in the RTL and in the flat netlist that the sign-off's
mutant check builds, whereas unit ports and flops do not. Each probe finds its
unit or memory in its own instance path, and the run fails unless each of the
nine units, each of the eight memories and the core reset have exactly one.
The checks report through the bench's own ``MISS`` lines, so a run still ends
with ``BENCH PASS`` or ``BENCH FAIL``.

The bench names the stretch of a run that is under way, and the probe bench
judges the gated edges of each stretch when it ends and prints them per unit.
It also prints the running totals every 20,000 ``clk`` cycles.

.. list-table:: Checks of the probe bench
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - Tables
     - While the tables are loaded after power-on, with the engine stopped,
       no core unit's gate passes an edge, and each bank gate passes exactly
       two edges for each table access. Every run.
   * - Rounds
     - In ``workload``, every gate passes edges between the enabling write
       and the last word.
   * - Quiet, enabled
     - In the first quiet stretch of ``workload`` with ``+idle_cycles``, the
       ingress gate passes every edge and no other gate passes one.
   * - Quiet, stopped
     - In the second quiet stretch, after the disable, no gate passes an
       edge.
   * - Stretches held
     - A run that did not close its table stretch, or that asked for the
       quiet stretches and did not close all four, fails.
   * - Memories in reset
     - At every falling edge of ``clk`` from the end of power-on, while the
       output of the core's reset bypass mux is low, every memory has
       ``csb0`` and ``csb1`` high.

The ``workload`` run with ``+idle_cycles=2000`` gave these counts, the same in
Verilator and in the four-state simulator:

.. list-table:: Gated edges in the workload run
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Gate
     - Tables (648 accesses)
     - Rounds (99,163 cycles)
     - Quiet, enabled (2,000)
     - Quiet, stopped (2,000)
   * - Ingress
     - 0
     - 99,153
     - 2,000
     - 0
   * - Correlator
     - 0
     - 98,322
     - 0
     - 0
   * - Averager
     - 0
     - 8,544
     - 0
     - 0
   * - DFT
     - 0
     - 25,440
     - 0
     - 0
   * - CORDIC
     - 0
     - 16,896
     - 0
     - 0
   * - Peak
     - 0
     - 2,880
     - 0
     - 0
   * - Result
     - 0
     - 3,552
     - 0
     - 0
   * - Register bridge bank
     - 1,296
     - 1
     - 0
     - 0
   * - Ring stop bank
     - 1,296
     - 1
     - 0
     - 0

In the rounds each bank gate passes one edge, for the enabling write and for
the start. The ingress gate is closed for the first 10 cycles of the rounds,
until the enabling write reaches the core.

The sign-off runs the probe bench as an extra bench of its coverage and
mutant checks, with the runs of the main bench and ``+idle_cycles=2000`` added
to ``workload``. In release 1.1 the register bridge's bank gate also opens when
a first chain error is taken. No judged stretch holds a chain error, so the
probes are unchanged, and the 1.1 list adds ``first_error``. Its bench and gatesim checks run ``tb_mitosis_cre`` alone, and
at a release only that bench counts. ``make probe-bench`` runs the probe bench
in the four-state simulator, and ``make probe-bench-case`` runs it on three
copies of the RTL, each with a fault from ``tests/cases`` that the probe bench
must report with the miss that the case names.

Running the bench
=================

The bench runs from the repository root, once for each entry of the
``plusargs`` list in ``designs/mitosis_cre.json``, or in
``designs/mitosis_cre_eco.json`` for release 1.1, which adds ``first_error``
as the twelfth run, or in ``designs/mitosis_cre_100_meco.json`` for the
release 1.4 change, which keeps the same twelve runs, the most that the
sign-off's bench check takes. The sign-off adds the level's clk period last
(``+period_ns=12.5``, or 10 at the grade and the change). ``make sim`` runs every entry in the 4-state
simulator, and the sign-off's bench check builds the same files in Verilator
(``--binary --timing``). The tools that run each step are listed in the
README of the ``tools`` folder.

.. list-table:: Options
   :header-rows: 1
   :widths: 22 18 60

   * - Option
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - The run
   * - ``+seed=N``
     - from the name
     - Seed of the stimulus and of the ``ring_clk`` drift and offset
   * - ``+period_ns=T``
     - 12.5
     - Period of ``clk``
   * - ``+watchdog_us=T``
     - 4000
     - Simulated time after which a run fails
   * - ``+idle_cycles=N``
     - 0
     - Length of each quiet stretch at the end of ``workload`` (none at 0)

The bench prints a progress line at each step. Each failed check prints a
line with ``MISS``. A run ends with ``BENCH PASS``, or with ``BENCH FAIL``
followed by ``$error``. It stops early after 20 misses.

With the probe bench in place, the sign-off's function checks gave these
results (run r07), each in its own folder under ``build/tb_work``. The whole
sign-off of runs s07 and s08 gave the same figures. The four-state
simulator also passed every run of both benches, in 5.2 s for the main bench
and 4.7 s for the probe bench.

.. list-table:: Function checks with the probe bench
   :header-rows: 1
   :widths: 16 60 24

   * - Check
     - Result
     - Folder
   * - bench
     - 11 of 11 runs pass, 6.0 s of simulation, round 33,614 cycles
     - ``signoff_fn``
   * - coverage
     - Lines 99.4 % (952 of 958), branches 99.3 % (448 of 451), the same
       with the main bench alone. The probe bench's runs took 7.0 s in the
       coverage build.
     - ``signoff_fn``
   * - mutants
     - 29 of 30 over all modules, 19 of 20 in control logic
     - ``signoff_fn``
   * - gatesim
     - 22 of 22, every run of the main bench on the synthesized and the
       final netlist
     - ``signoff_gatesim``

Release 1.1 results
-------------------

The first 1.1 RTL patch changed the ingress and the register bridge only. On
it, the 1.1 bench failed every run with ``read of 103 answered with error 1,
expected 0``, because the ring stop (``ring_node``) decoded the core-side
registers as 0x100 to 0x102 and answered every read of 0x103 itself. The RTL
patch now also drops that exclusion from the ring stop's decode, and the runs
below are on the corrected patch. The first patch's results are kept in the
run record *e01: FIRST_ERROR as an ECO on the 1.0 layout*.

.. list-table:: Function checks of release 1.1
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Bench, all 12 runs of the 1.1 description
     - 12 of 12 pass, round 33,614 cycles (the 1.0 figure)
   * - Coverage
     - Lines 99.4 %, branches 99.3 %, the same with the main bench alone
       (the 1.0 figures)
   * - Mutants over all modules, in control logic
     - 29 of 30 and 19 of 20, 29 and 16 with the main bench alone, with the
       two survivors of release 1.0
   * - Gate-level runs of the main bench
     - 24 of 24 on the synthesized and the final netlist
   * - Mutants of the change (``make eco-mutants``)
     - 11 of 11 caught, each with its named miss

The sign-off figures come from its whole run on the 1.1 level named in the
README.

Checks beside the testbench
===========================

``make signoff`` runs these checks on the netlists and the layout after the
sign-off command. Each has a bad input that it must fail, run by the target
of the same name with ``-case``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - What it checks
     - Bad input
   * - ``equivalence-final``
     - The final netlist equals the RTL, with scan held off, every point
       decided
     - One AND gate turned into an OR gate
   * - ``scan-shift-check``
     - Every chain of the final netlist shifts a pattern through without loss
     - A chain cut, and a chain shorted
   * - ``xcheck``
     - No control output is unknown after reset, on the RTL and the netlist,
       in the four-state simulator
     - ``cap_ready`` left without reset
   * - ``compare-streams``
     - The result streams of the final sky130 netlist and the IHP netlist are
       identical, cycle for cycle
     - One changed word
   * - ``clock-gating-check``
     - The share of each unit's flops behind its gate meets the RTL's
       minimum
     - A gate bypassed and another removed
   * - ``probe-bench``
     - Gate edges in each stretch and memory selects in reset (section
       "Probe bench")
     - Three patched copies of the RTL

The hand-off views have checks of their own (*Mitosis-CRE integration
notes*).

Limits
======

Some rules cannot be reached or placed from the ports:

* A CLEAR that lands in the same cycle as a pass-0 fold cannot be timed from
  outside, so the ``clear`` run lands its CLEAR well inside the fourth pass.
* DISCARD_COUNT saturating at 65,535 would need a run of 65,536 samples of
  one chain in search mode, so it is not driven.
* The clamp of the DFT output to 24 bits cannot be reached with 16-bit taps.
  The largest DFT sum is 2^36, which is 2^22 after the shift. The model keeps
  the clamp as specified.
* The gain clamp at 65,535 acts only on groups whose magnitude exceeds about
  636,000 (2^20 / 1.6468). No run is known to reach it, because the bench's
  channels keep their strongest tap below half scale.
* REQ_BUSY is read only after 10 or more ``ring_clk`` cycles without an
  access, because it may still show the handshake of the access just before.
* A read of IDLE takes several ``ring_clk`` cycles, so a wrong IDLE that lasts
  only a few ``clk`` cycles is seen through the start that it lets through.
  The ``drain`` run sets ENABLE early for this reason.
* The delay from ENABLE to the start is not specified, so a start that comes
  a few ``clk`` cycles late is not detected.
* The probe bench sees only cell and macro pins, so the specification's
  rule that a unit reports idle only when it holds no work is checked through
  IDLE alone, which is the AND of the seven units' reports.
* Gated edges are counted on the RTL and on the sign-off's mutant netlist.
  No run on the synthesized or final netlist counts them.
* The moment at which ERR_CLEAR, the ENABLE level or a request reaches
  the core cannot be seen from the ports. The ``first_error`` races therefore
  sweep the mismatch over neighbouring clk cycles, and a step in the answer
  between two offsets shows that one offset put both events in one cycle. A
  design in which ERR_CLEAR won over a mismatch in its own cycle would move
  that step by one offset and answer the same, so it is not detected.
* The races count offsets in rising ``clk`` edges from a falling
  ``ring_clk`` edge. The ring stop takes the own frame 1.5 ``ring_clk``
  periods later, just after the sixth rising ``clk`` edge at every phase, so
  each offset keeps its place against the crossing while the phase walks.
  Only a phase in which the two edges fall within 24 ps of each other moves
  it.
* ENABLE counts as seen at 0 if the core samples it at 0 at a rising
  ``clk`` edge after it leaves reset, which it does whenever ENABLE is still 0
  at the fourth rising ``clk`` edge after ``rst_n`` rises. A ring write cannot
  be timed that closely, so ENABLE is either held across a core reset or
  written well after it, and the model clears its ``search_forced`` at the
  release when ENABLE is 0.

Surviving mutants
=================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and counts both benches. In the run with the probe bench
(``signoff run signoff/mitosis_cre.toml --only lock,design,bench,coverage,mutants
-j 6``, folder ``build/tb_work/signoff_fn``) they caught 29 of 30 and 19 of 20,
against bars of 26 and 14. The main bench alone catches 29 and 16, which is
what a release counts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mutant
     - Main bench
     - With the probe bench
     - Caught by
   * - The averager's clock-gate enable stuck at 1
     - Survives
     - Caught
     - Tables stretch, averager gate
   * - ``memory_write`` stuck at 0 on the way to the acknowledge state of
       ``reg_bridge``
     - Survives
     - Caught
     - Tables stretch, bridge bank gate passes three edges for a write
   * - ``twd_enable`` of ``reg_bridge`` without reset
     - Survives
     - Caught
     - Memories in reset, in the twiddle reads of ``core_reset``
   * - ``update_pipe`` of the averager without reset
     - Survives
     - Survives
     - Nothing, see below
   * - The divider term of the peak finder's idle stuck at 0
     - Survives
     - Survives
     - Nothing, see below

Two survivors remain, and neither changes a signal that leaves its module.

``update_pipe`` of ``averager`` without reset. You can follow this in
``rtl/averager.v``:

1. ``update_pipe`` is loaded with ``{update_pipe[0], read_pipe[2]}`` at every
   edge of ``gclk``, and ``read_pipe`` is reset to 0.
2. The enable of ``u_clock_gate`` holds ``!rst_n``, so ``gclk`` runs while
   the core is in reset.
3. A core reset lasts at least 32 ``clk`` cycles (section "Resets" of the
   specification). After its second edge ``update_pipe`` is 0, which is its
   reset value, and the mutant then behaves as the design.
4. Until then ``update_pipe[1]`` reaches only ``en_reg`` and ``we_reg``, which
   are held at 0 by their own reset, ``addr_reg`` and ``wdata_reg``, which
   reach a memory only with ``en_reg``, and ``write_last``, which is reset.

The divider term of ``peak_finder.idle``. You can follow this in
``rtl/peak_finder.v``, ``rtl/dft.v`` and ``rtl/mitosis_cre.v``:

1. ``peak_finder.idle`` reaches only ``units_idle`` in ``mitosis_cre``, the
   AND of the seven units' idle outputs, which includes ``dft.idle``.
2. The DFT takes a chain and counts ``count`` from 0 to 255 with ``active``
   at 1, and ``dft.idle`` is 0 while ``active`` is 1.
3. ``snoop_flag`` carries the pair read at count k three edges later, so the
   last pair of group 0 (k = 15) reaches the peak finder at count 18.
4. ``square_valid``, ``power_valid``, ``window_flush``, ``candidate_valid``
   and ``best_done`` follow one edge apart, so ``divide_step`` is non-zero at
   counts 24 to 31 only.
5. ``units_idle`` is therefore 0 whenever the divider term matters, with or
   without it. The probe bench cannot watch ``peak_finder.idle`` itself,
   because the mutant netlist keeps no unit port by name.

Release 1.1 mutants
===================

Each mutant below is a patch of one changed line of the 1.1 RTL, in
``tests/cases/first_error_mutant_*.patch``. The patch names the bench run
that must catch it and the miss that it must report. ``make eco-mutants``
builds ``build/eco/src``, runs each named run on the unchanged RTL, which
must pass, and then runs it on a fresh copy of the RTL with each patch, which
must end in ``BENCH FAIL`` with the named miss. A run that ends without a
verdict counts as a failure of the check, not as a caught mutant.

All eleven mutants are caught. The eleventh keeps the 1.0 ring-stop decode,
which the first 1.1 patch left in place.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Mutant
     - Run
     - Caught by
   * - FIRST_ERROR decoded at 0x113
     - ``first_error``
     - Reads of 0x103 answered with error 1
   * - Sample index read without the VALID mask
     - ``first_error``
     - Non-zero word with VALID 0 after ERR_CLEAR
   * - Capture without the ERR_CLEAR term
     - ``first_error``
     - The held word comes back in the ERR_CLEAR race
   * - Capture on every mismatch
     - ``first_error``
     - Later mismatches replace the first
   * - Burst and sample indices swapped in the read word
     - ``first_error``
     - First capture
   * - VALID read as 1
     - ``errors``
     - VALID 1 beside CHAIN_ERROR 0 at a quiet point
   * - Bank gate without the capture term
     - ``first_error``
     - Indices not loaded at the first capture
   * - Bank gate without the ERR_CLEAR term of the capture
     - ``first_error``
     - The held indices stay in the ERR_CLEAR race
   * - Ingress mismatch without the burst-start condition
     - ``first_error``
     - A burst's first sample taken as the first mismatch
   * - Ingress sample index taken from the burst
     - ``first_error``
     - First capture
   * - Ring stop keeps the 1.0 decode of 0x100 to 0x102
     - ``first_error``
     - Reads of 0x103 answered with error 1

Capture-port change of the 100 MHz grade
========================================

The grade's ingress registers ``cap_valid`` and ``cap_ready_reg`` apart and
loads ``in_data`` on ``cap_ready_reg`` alone, so that every capture input
reaches one flop and the port fits the 10 ns window (the *Mitosis-CRE
specification*, sections Timing budgets and Release 1.3 grade). Its behaviour
at the ports must stay exactly that of 1.1, which three checks show:

* the ingress proof below, against the 1.1 ingress;
* the locked bench, which the sign-off runs on the grade's RTL and final
  netlist, and the result streams of the grade's final netlist, cycle for
  cycle equal to those of the 1.1 IHP netlist (``make
  g100-streams-release-1-1``) and of the grade's own IHP netlist
  (``handoff-ihp`` in the grade's build);
* the mutants of the change in section Mutants of the 100 MHz grade.

``make g100-ingress-proof`` proves that every output of the two is equal in
every cycle, for every input sequence from reset, with no bound on the number
of cycles. The flow's equivalence checker proves a netlist against its RTL,
not two versions of the RTL against each other over time, so this proof runs
in SymbiYosys (``sby``) with the engine ``abc pdr`` in prove mode.

The target copies ``rtl/ingress.v`` of ``build/eco/src`` and of
``build/g100/src`` into ``build/g100/ingress_proof`` as the modules
``ingress_release_1_1`` and ``ingress_grade``. The miter
``grade/ingress_miter.sv`` drives both from the same free inputs and asserts
that each of the 13 output ports is equal in both at every step. The proof
rests on the following model:

* ``clk`` is a free input and every one of its edges is modelled
  (``multiclock on``), as is the asynchronous reset. ``rst_n`` is low in the
  first step and free after it.
* The kit's model of the gate cell ``sky130_fd_sc_hd__sdlclkp_1`` is a UDP,
  which ``sby`` cannot read. The miter holds a model of its function: a
  latch that is open while ``clk`` is low, followed by an AND.
* The output registers without a reset (``capw_addr``, ``capw_data``,
  ``buf0_chain``, ``buf1_chain``, ``error_burst_chain`` and
  ``error_sample_chain``) are assumed to power up with the same value in both
  copies. Every other register without a reset may start from any value,
  chosen apart in each copy.

``sby`` passes the option ``-l`` (anytime schedule) to pdr, whose time slices
per output make each run take another path. The engine line of
``grade/ingress_proof.sby`` adds a second ``-l``, which turns it off, so that
the run repeats. The target stops the run after 900 s and fails unless
``sby`` exits with 0 and reports PASS.

``make g100-ingress-proof-case`` runs the same proof on a copy of the grade
with ``tests/cases/capture_port_proof_bad.patch``, in which ``in_data`` loads
on ``cap_ready_last``, a cycle late. It passes only if ``sby`` ends in FAIL
with a counterexample on an output, and it fails on a pass, an error or an
undecided run. Both targets were run twice on one process, with the same
frames and steps each time:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Target
     - Result
     - Run time
   * - ``g100-ingress-proof``
     - PASS, pdr converged at frame 38
     - 14 s
   * - ``g100-ingress-proof-case``
     - FAIL, ``buf0_chain`` and ``capw_addr`` differ after seven rising
       edges of ``clk`` (step 14 of the trace)
     - 3 s

The proof also rejects each of the six patches
``tests/cases/capture_port_mutant_*.patch``, each run once as the bad copy
(``make g100-ingress-proof-case INGRESS_PROOF_BAD=<patch>``). That includes
``cap_ready_last`` without reset, which the bench lets pass. The proof does
not require a clock edge while ``rst_n`` is low, so ``idle`` differs in the
first step.

Mutants of the 100 MHz grade
============================

The grade registers ``cap_valid`` in ``cap_valid_reg`` and copies
``cap_ready_reg`` into ``cap_ready_last``. ``in_valid`` is the AND of the two,
and ``in_data`` loads whenever ``cap_ready_reg`` is 1. Each mutant of that
change is a patch of the grade's ``rtl/ingress.v`` in
``tests/cases/capture_port_mutant_*.patch``, written in the form of the 1.1
mutants. ``make g100-mutants`` runs them on copies of ``build/g100/src`` with
the locked bench, in the same way as ``make eco-mutants``, and fails if any
mutant survives. The bench runs at the 12.5 ns period of the ``simulate``
rule, as the 1.1 mutants do. Each patch names the run in which its mutant ends the
simulation soonest.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Mutant
     - Run
     - Result
   * - ``in_valid`` without the ``cap_ready_last`` term
     - ``both_resets``
     - Caught, results of chain 20 where chain 0 was due
   * - ``in_valid`` without the ``cap_valid_reg`` term
     - ``clear``
     - Caught, wrong result words
   * - ``in_valid`` with ``cap_ready_reg`` in place of ``cap_ready_last``
     - ``core_reset``
     - Caught, DISCARD_COUNT 1 where 200 was due
   * - ``in_data`` loads on ``cap_ready_last``, a cycle late
     - ``both_resets``
     - Caught, chain 0's results sent under chain 20
   * - ``in_data`` loads on ``cap_ready_last`` and ``cap_valid_reg``
     - ``both_resets``
     - Caught, results of chain 20 where chain 0 was due
   * - ``cap_ready_last`` without reset
     - ingress proof
     - Survives every run of the bench; caught by the ingress proof,
       ``idle`` differs in the first step

``cap_ready_last`` without reset survives all twelve runs of the locked bench
because the ingress gate passes edges while ``rst_n`` is low, so the flop takes
the reset value of ``cap_ready_reg`` at the first edge of a core reset. A core
reset lasts at least 32 ``clk`` cycles, and the bench judges no output until
three edges have passed. The fault shows only before the first edge of a
reset, through ``idle``. The bench is locked, so this mutant names the run
``proof``: ``make g100-mutants`` runs the ingress proof on it (as
``g100-ingress-proof-case`` does on its bad copy) and counts it caught only
when the proof fails it on the output that the patch names (``equal_idle``).
The target first proves the unchanged grade, then runs the five bench mutants
and the proof mutant, and passed with six of six caught in 20 s.

Changes that equal the grade at the ports are not mutants and are not in the
set. ``cap_valid_reg`` loaded with ``cap_valid && cap_ready_reg`` gives the
same ``in_valid``, and ``in_data`` loaded in every cycle or on ``cap_valid``
holds the same word whenever ``in_valid`` is 1.

Release 1.4 bench
=================

In release 1.4 a CLEAR write also clears DISCARD_COUNT and BURST_COUNT, in
the clk cycle in which it marks the chains fresh. The 1.4 bench was written
from that rule in the *Mitosis-CRE specification* and the register map of
the *Mitosis-CRE interface*, and it reaches nothing inside ``dut`` beyond the
ports.

Counters in the ingress model
-----------------------------

The ingress model clears both counts at each CLEAR, besides a core reset
(both counts) and a start (DISCARD_COUNT alone). The bench cannot see the clk
cycle in which a CLEAR reaches the core, because ``ring_clk`` is asynchronous
to ``clk``. The model therefore opens a window when the CLEAR write is sent
and closes it 12 clk cycles after the ring master sees the write served. A
burst that completes or a sample that is discarded inside the window may be
cleared or kept. Anything counted before the window is cleared, and anything
after it counts.

.. list-table:: Reads of either counter
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Accepted answers
   * - No window open, nothing counted while the read is on its way
     - The model's count
   * - Counts taken inside a CLEAR window
     - The count after the window, plus any number from 0 to the counts
       taken inside it
   * - Counts taken while the read is on its way
     - Any value from the count when the read was sent to the count when it
       was answered

Once the window has closed, the answer to a read with nothing counted on its
way settles the model on that value, and later reads are exact again. A miss
on a range reads ``BURST_COUNT 3, expected 0 to 1``, and a miss on an exact
count keeps the form ``BURST_COUNT 3, expected 0``. The ``clear`` run now
also reads both counters after each of its two CLEARs and at the end.

Tests of the change
-------------------

The sign-off's bench check takes twelve runs at most, so the tests of the
change run inside two of the grade's twelve runs, and the level lists the
same twelve runs as the grade. A list that named the parts as runs of their
own held 17 and failed the sign-off's design check (run s22).

* ``clear`` loads every reference table, runs the ``clear`` test of release
  1.0, and after a stop and a CLEAR the four CLEAR counter parts below, with
  a stop and a CLEAR between them, so that each part starts from counts of 0.
* ``first_error`` loads every table, runs the ``first_error`` test of release
  1.1, and after a stop, a CLEAR and an ERR_CLEAR the part
  ``clear_keeps_errors``.

A load of tables that a run has already loaded is skipped, so the probe bench
sees one table stretch in each run. Each part can also be run alone with
``+test=`` and its name, and ``+test=clear_counters`` runs the four counter
parts after loading every table. These runs stay in the bench for work by
hand, and the level's list does not name them.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Part
     - Drives
     - Checks
   * - ``clear_counters_idle``
     - BURST_LEN 300, ALIGNED 0. A start in the middle of a burst and two
       bursts, then a stop and a start with nothing offered, then a start in
       mid-burst and one burst. A CLEAR with the engine stopped and idle.
       Then a start in mid-burst and two bursts.
     - After the restart DISCARD_COUNT reads 0 and BURST_COUNT keeps 2, and
       after the next burst they read the new discards and 3. After the
       CLEAR both read 0 and the peak table is invalid. After the next start
       they read the new discards alone and 2.
   * - ``clear_counters_filling``
     - BURST_LEN 320, ALIGNED 0. A start in mid-burst, two bursts and 40 to
       120 samples of a third, held until the first two bursts have sent
       their words. The front-end then runs on and a CLEAR is written at
       once, about 200 samples before the burst completes. Two bursts
       follow.
     - Before the CLEAR the counts are 2 and the discards, and right after
       it both read 0. BURST_COUNT may read 1 only if the burst completed
       after the read was sent, which fails the run. At the end BURST_COUNT
       reads 3 and DISCARD_COUNT 0.
   * - ``clear_counters_framing``
     - BURST_LEN 320, ALIGNED 0. Two bursts behind a search and a stop. A
       start on a stream of one chain (two bursts' worth), held after 80 to
       200 discards. A CLEAR with the search held. Then a CLEAR written from
       a falling ``ring_clk`` edge while 48 samples are released, one in each
       clk cycle, so that discards run through its window. Then the rest of
       the stream and two bursts of other chains.
     - With the search held both counters read 0 after the CLEAR. After the
       second CLEAR DISCARD_COUNT lies between the discards after the window
       and 48, and a reading of 0 or 48 fails the run, because the CLEAR then
       missed the stream. At the end DISCARD_COUNT is the settled value plus
       the rest of the stream, and BURST_COUNT is 2.
   * - ``clear_counters_sweep``
     - BURST_LEN 288, ALIGNED 1, no gaps and no result stalls. At each of 16
       offsets, two bursts and all but the last sample of a third, with the
       pipeline drained. A CLEAR is written from a falling ``ring_clk`` edge
       and the last sample is released ``offset + 1`` rising clk edges later,
       so the completion steps one clk cycle at a time from before the CLEAR
       to after it.
     - BURST_COUNT reads at least 2 before each race and 0 or 1 after it,
       never the old count or the old count plus 1. DISCARD_COUNT reads 0.
       The sweep must step from 0 to 1 between two neighbouring offsets,
       which shows that it crossed the CLEAR's clk cycle. The result words
       and the peak table follow the model, with the racing burst folded
       fresh.
   * - ``clear_keeps_errors``
     - BURST_LEN 288, ALIGNED 1. A burst with a chain error and a later
       mismatch, then a CLEAR on the running engine. A clean burst and a
       burst with another mismatch. A stop and a CLEAR on the stopped engine.
       Then ERR_CLEAR, a start and a burst with a mismatch.
     - CHAIN_ERROR, the other flags and FIRST_ERROR read after each CLEAR
       as they read just before it, and FIRST_ERROR keeps the first mismatch
       through the later one. Both counters read 0 after each CLEAR and then
       count on. ERR_CLEAR still clears CHAIN_ERROR and FIRST_ERROR, and the
       next mismatch is taken as the first.

The sweep counts its offsets as the ``first_error`` races do, so each offset
keeps its place against the crossing while the phase of ``ring_clk`` walks.
In every sweep that was run as a part of its own (seeds 1 to 16, at 12.5 ns
and at 10 ns) the count stepped from 0 to 1 once, between offsets 6 and 7,
7 and 8, or 8 and 9, and every completion fell inside the CLEAR's window. In
the ``clear`` run at 12.5 ns, with the seed from its name, it steps between
offsets 6 and 7.

Limits of the 1.4 bench
-----------------------

* The bench cannot see in which clk cycle a CLEAR reaches the core, so it
  cannot tell a completion or a discard in that cycle from one just before
  or after it. The sweep does put a completion into the CLEAR's cycle at one
  of its offsets, and there it catches a design that keeps the old count
  and adds the burst (the mutant in which a burst end beats CLEAR, missed as
  ``BURST_COUNT 3, expected 0 to 1``). A design that clears and then counts
  the completing burst reads 1, which the bench also accepts from a
  completion one cycle after the CLEAR. That the CLEAR wins in its own
  cycle therefore rests on the CLEAR property below (the design review,
  finding M3).
* The window of 12 clk cycles after the answer is a margin of the bench. It
  is wider than the crossing of CLEAR (a pulse of one ``ring_clk`` cycle
  through a two-flop synchronizer), so a CLEAR that acted a few cycles late
  would still pass.
* ENABLE set and CLEAR written in one write is not driven. Both clear
  DISCARD_COUNT, so only BURST_COUNT could show a difference.
* DISCARD_COUNT saturation is still not driven, so a CLEAR of a saturated
  count is not tested.

Results of the 1.4 bench
------------------------

Each run below was simulated in the four-state simulator with the options of
the ``simulate`` rule (``+period_ns=12.5``, two threads), on the patched
sources of run s25 (commit 51bd451): the grade's patches, the 1.4 RTL patch
and the bench patch.

.. list-table:: The 1.4 bench on the 1.4 RTL
   :header-rows: 1
   :widths: 34 18 16 32

   * - Run
     - Simulated time
     - Run time
     - Result
   * - ``clear``
     - 1.68 ms
     - 0.9 s
     - BENCH PASS
   * - ``first_error``
     - 1.18 ms
     - 0.6 s
     - BENCH PASS
   * - The ten other runs of the list
     - 0.41 to 1.51 ms
     - under 1 s each
     - BENCH PASS
   * - ``clear_counters``, by hand
     - 1.44 ms
     - 0.6 s
     - BENCH PASS
   * - ``clear_counters_idle``, by hand
     - 0.38 ms
     - 0.4 s
     - BENCH PASS
   * - ``clear_counters_filling``, by hand
     - 0.36 ms
     - 0.3 s
     - BENCH PASS
   * - ``clear_counters_framing``, by hand
     - 0.35 ms
     - 0.4 s
     - BENCH PASS
   * - ``clear_counters_sweep``, by hand
     - 0.97 ms
     - 0.5 s
     - BENCH PASS
   * - ``clear_keeps_errors``, by hand
     - 0.37 ms
     - 0.4 s
     - BENCH PASS

When the parts were still runs of their own, the four counter parts passed
with seeds 1 to 12 at 12.5 ns and 1 to 16 at 10 ns, ``clear_counters`` with
seeds 1 to 10 at both periods, and all five on the probe bench with the seed
from the run's name. They also passed in Verilator (``--binary --timing``)
with the same progress lines as in the four-state simulator. The level's
twelve runs, with the parts inside ``clear`` and ``first_error``, pass in
the sign-off's bench check (run s25).

On the grade's 1.3 RTL, which keeps the counts across a CLEAR, the same bench
fails ``clear``, ``first_error`` and each part, and passes the other ten runs
of the list.

.. list-table:: The 1.4 bench on the 1.3 RTL
   :header-rows: 1
   :widths: 28 24 48

   * - Run
     - Result
     - First miss
   * - ``clear``
     - BENCH FAIL, stopped after 20 misses
     - ``BURST_COUNT 13, expected 1``
   * - ``first_error``
     - BENCH FAIL, 6 misses
     - ``BURST_COUNT 4, expected 0``, after the stop and CLEAR that follow
       the ``first_error`` test
   * - ``clear_counters_idle``
     - BENCH FAIL, 3 misses
     - ``BURST_COUNT 3, expected 0``
   * - ``clear_counters_filling``
     - BENCH FAIL, 4 misses
     - ``BURST_COUNT 2, expected 0``
   * - ``clear_counters_framing``
     - BENCH FAIL, 8 misses
     - ``BURST_COUNT 2, expected 0``, then ``DISCARD_COUNT 157, expected
       31 to 48``
   * - ``clear_counters_sweep``
     - BENCH FAIL, stopped after 20 misses
     - ``BURST_COUNT 3, expected 0 to 1``
   * - ``clear_counters``
     - BENCH FAIL, stopped after 20 misses
     - ``BURST_COUNT 3, expected 0``
   * - ``clear_keeps_errors``
     - BENCH FAIL, 4 misses
     - ``BURST_COUNT 2, expected 0``

The sign-off of the level (run s25, commit 51bd451) gave these function
checks.

.. list-table:: Function checks of the release 1.4 change
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Bench, all 12 runs of the level's description
     - 12 of 12 pass on the patched RTL, round 33,614 cycles (the 1.0
       figure)
   * - Coverage
     - Lines 99.4 %, branches 99.3 %, by the main bench alone as a release
       counts them
   * - Mutants over all modules, in control logic
     - 96.7 % and 95.0 %, the probe bench included
   * - Gate-level runs of the main bench
     - 24 of 24 on the synthesized and the final netlist
   * - Mutants of the change (``make meco-mutants``)
     - 11 of 11 caught in 41 s (section Mutants of the CLEAR change)

Proofs of the CLEAR change
==========================

The bench cannot show that a CLEAR wins over a burst end or a discard in its
own clk cycle, and the grade's ingress proof against release 1.1 fails at the
first CLEAR, because the counters then differ. Three proofs take their place,
each in SymbiYosys with the engine ``abc pdr`` in prove mode on one process,
with the functional model of the clock-gate cell that the grade's ingress
proof uses. Each target stops its run after 900 s, counts only the status
PASS as proved, and fails unless the model holds as many assertions as its
property file names.

``make meco-clear-proof`` proves the CLEAR property on the changed ingress.
``rst_n`` is low in the first step and free after it. After every clk edge
that took a CLEAR outside reset, ``discard_count`` and ``burst_count`` must
read 0 (assertions ``cleared_discard_count`` and ``cleared_burst_count``). A
second ingress with CLEAR tied low runs beside the first and shows what the
counters would have taken without the CLEAR. The target then runs two covers
(``smtbmc yices``, depth 80) and fails unless both are reached: a first CLEAR
that meets a discard, and one that meets a burst end, each over a count above
0. The covers show that the property judges the race that the bench cannot
order.

``make meco-equal-proof`` proves the changed ingress with CLEAR held low equal
to the grade's ingress. The target copies both as ``ingress_grade`` and
``ingress_release_1_4`` and stops if their ``clock_gate`` files differ. The
miter ``meco/equal_miter.sv`` drives both from the same free inputs and
asserts each of the 13 output ports equal at every step, so with CLEAR low the
change leaves the ingress as it was.

``make meco-others-proof`` lets CLEAR run free on the changed ingress and
proves each of its 11 outputs other than DISCARD_COUNT and BURST_COUNT equal
to the grade's at every step from reset (miter ``meco/others_miter.sv``), so
a CLEAR changes the two counters and nothing else. It makes the same
assumption on the output registers without a reset. A cover
(``idle_clear``, ``smtbmc yices``, depth 40) must then reach a CLEAR that
only the changed gate lets through, on an idle ingress whose BURST_COUNT is
above 0, which shows that the proof covers the idle ingress.

Each proof has a bad copy, and its ``-case`` target passes only if the proof
ends in FAIL with a counterexample on the assertion that the patch names. A
pass, an error, an undecided run or a failure on another assertion fails the
case.

.. list-table:: Bad copies of the proofs
   :header-rows: 1
   :widths: 28 44 28

   * - Target
     - Bad copy
     - Must fail on
   * - ``meco-clear-proof-case``
     - ``tests/cases/clear_counters_proof_bad.patch``, in which BURST_COUNT
       takes the clear ahead of the burst end, so a burst that completes in
       the CLEAR's cycle still counts
     - ``cleared_burst_count``
   * - ``meco-equal-proof-case``
     - ``tests/cases/clear_counters_equal_bad.patch``, in which the ingress
       gate's enable takes CLEAR in place of ``running``, so with CLEAR low
       the gate stays shut when a run begins on an idle ingress
     - ``equal_cap_ready``
   * - ``meco-others-proof-case``
     - ``tests/cases/clear_counters_others_bad.patch``, in which CLEAR also
       ends a framing search, so the next sample opens a burst where the
       grade's ingress discards it
     - ``equal_capw_addr``

The jobs were run by hand on one process each, with the files that the
targets copy, on the grade's ingress of release 1.3 and on the same ingress
with the 1.4 RTL patch applied:

.. list-table:: Proof runs
   :header-rows: 1
   :widths: 28 52 20

   * - Job
     - Result
     - Run time
   * - CLEAR property
     - PASS, pdr converged at frame 5. Both covers reached at step 8.
     - under 1 s each
   * - CLEAR property, bad copy
     - FAIL, ``cleared_burst_count`` at step 6
     - 1 s
   * - Equal with CLEAR low
     - PASS, pdr converged at frame 38
     - 15 s
   * - Equal with CLEAR low, bad copy
     - FAIL, ``equal_cap_ready`` at step 2
     - 1 s
   * - Others equal with CLEAR free
     - PASS, pdr converged at frame 44. ``idle_clear`` reached at step 10.
     - 17 s, and 1 s for the cover
   * - Others equal with CLEAR free, bad copy
     - FAIL, ``equal_capw_addr`` with three other outputs at step 10
     - 2 s

The six targets themselves, with their checks of the assertion count and
the covers, are in CI.

Mutants of the CLEAR change
===========================

Each mutant of the change is a patch of the 1.4 RTL in
``tests/cases/clear_counters_mutant_*.patch``, written in the form of the 1.1
mutants, which names the bench run that must catch it and the miss that it
must report. Ten patch the ingress and one the register bridge. Most change
or move one statement. The late CLEAR adds a delayed copy of the clear and
uses it in three places, and the burst-index mutant turns one line into a
block of four. Where a count in the miss varies with the run, the patch
gives the miss as a pattern (``BURST_COUNT [0-9]*, expected [0-9]*``).

``make meco-mutants`` first runs each named run on the unchanged 1.4 copy,
which must pass, and then each mutant on a fresh copy, which must end in
``BENCH FAIL`` with its named miss. A mutant that no bench run can tell
apart names a proof of the change instead (``Run: proof meco-clear-proof``
or ``Run: proof meco-others-proof``). The target first proves the unchanged
copy, then runs that proof's bad-copy case on the mutant, and counts it
caught only when the proof fails it with a counterexample on the assertion
that the patch names. A survivor, a run that ends without a verdict, or a
failure without the named miss fails the target.

The target caught 11 of 11 in 41 s.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Mutant
     - Run
     - Caught by
   * - The ingress gate's enable without CLEAR
     - ``clear``
     - ``BURST_COUNT 3, expected 0``
   * - BURST_COUNT kept across a CLEAR
     - ``clear``
     - ``BURST_COUNT`` with a count above the expected one
   * - DISCARD_COUNT kept across a CLEAR, cleared at start alone
     - ``clear``
     - ``DISCARD_COUNT`` read above 0 after a CLEAR
   * - DISCARD_COUNT cleared at CLEAR in place of start
     - ``clear``
     - ``DISCARD_COUNT`` wrong after a start
   * - A discard beats CLEAR on DISCARD_COUNT
     - ``clear``
     - ``48 of 48 discards counted, so the CLEAR missed the stream``
   * - A burst end beats CLEAR, so the burst counts on top of the old count
     - ``clear``
     - ``BURST_COUNT 3, expected 0 to 1`` in the sweep
   * - CLEAR also restarts the burst index
     - ``clear``
     - A result word whose index differs from the model's
   * - CLEAR also clears CHAIN_ERROR and with it FIRST_ERROR.VALID
     - ``first_error``
     - ``CHAIN_ERROR 0 after a CLEAR on the running engine``
   * - CLEAR acts one clk cycle late on both counters and the gate
     - ``meco-clear-proof``
     - ``cleared_burst_count``. The bench's window of 12 cycles passes it.
   * - CLEAR suppresses a chain error raised in its own cycle
     - ``meco-others-proof``
     - ``equal_chain_error``
   * - CLEAR forgets the framing search's last chain, so the search misses
       the next boundary
     - ``meco-others-proof``
     - ``equal_capw_addr``

Spare cells
===========

The spare cells of the base (the *Mitosis-CRE specification*, section Spare
cells) are held by three of the project's checks and by the spare list. Each
has bad cases that must fail. The floorplan and scan flush cases read the
placed grade, and the other two need no layout.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Rule for the spares
     - Bad case, which must fail
   * - Floorplan check, at a level that sets ``spare_clusters``
     - 64 clusters, each with the mix of 15 spares and its tie. Ties
       dont_touch with LO on the cluster's zero net and HI on its one net.
       Gates dont_touch with every input on the zero net, diodes open. Spare
       flops with D on the zero net, RESET_B on the one net, SCE from the
       ``scan_en`` tree, CLK from a unit's gated clock, and each on a chain.
       No spare in the capture-port keep-out. The farthest flop within the
       level's ``spare_distance_limit``, and a level that sets no limit
       fails.
     - ``g100-spare-floorplan-case``. ``tests/cases/spare_bad.tcl`` plants
       one fault for each item in a copy of the grade's placed database: a
       spare flop on ``clk``, a flop's D tied high, a gate released from
       dont_touch, a gate removed, a flop taken off its chain, a flop's SCE
       on the zero net, a tie's outputs swapped, the last cluster removed,
       every spare moved to the middle of the core, and a spare inverter
       moved into the keep-out. Each fault must fail its own item.
   * - Clock-gating check
     - A spare flop counts in the unit whose gate clocks it, and one behind
       no unit's gate is a fault. The report lists the spare flops of each
       unit.
     - ``spare-clock-gating-case``. A netlist whose spare flops sit behind
       the ingress and ring stop gates but for one on the free clock must
       fail on that spare alone.
   * - Scan flush check
     - Reports the spare flops of each chain, and stops before it simulates
       on a spare flop of the netlist that no listed chain holds, because no
       flush would reach it.
     - ``g100-spare-scan-shift-case``. The grade's placed chain listing
       without its first spare flop.
   * - Spare list (``make spare-list``)
     - The *Mitosis-CRE spare cells* is written from the base's final DEF,
       with the spares that the change's DEF connected. It stops on a
       missing file, a DEF without spares, a cluster whose mix differs from
       the others, a spare that is connected in the base, and a spare that
       the change added, moved, dropped or resized.
     - ``spare-list-case``. ``tests/cases/spare_list_no_spares.def`` and
       ``tests/cases/spare_list_odd_mix.def``, a cluster with an inv_1 where
       the others have an inv_2.

The four cases are in CI. On the placed base the placement reported 960
spares in 64 clusters and the farthest flop 626.4 um from its nearest
cluster, and the chains hold 6,603 scan flops in 8 chains of 825 to 826 with
the 64 spare flops. The checks ran on the base of run s24 with ``make
g100-checks g100-spare-floorplan-case g100-spare-scan-shift-case`` and
passed, with both bad cases failing as they must:

.. list-table:: Spare checks on the base
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Floorplan check, spare items, farthest flop as the check measures it
     - 40 of 40 items hold: 64 clusters of the mix, 896 gates dont_touch on
       their zero nets, 64 spare flops tied, on the ``scan_en`` tree, on a
       unit's gated clock and on a chain, none in the keep-out. The
       farthest flop, ``u_cap_mem1/rdata1_reg[31]``, lies 643.9 um from its
       nearest cluster against 700 um.
   * - Clock-gating check, spare flops per unit
     - PASS. Spare flops in the correlator 30, DFT 13, peak unit 10,
       averager 3, result unit 3, CORDIC 2, ring stop 2 and ingress 1.
   * - Scan flush of the final netlist, spare flops per chain
     - PASS, 8 chains of 825 to 826 flops, 6,603 in all. Spare flops per
       chain 10, 6, 11, 5, 8, 10, 8 and 6.
   * - Spare list, spares used by the change
     - 28 spares in 5 clusters on the final DEF of the signed-off change
       (runs s24 and s25), the same as in the trial


Revision B
==========

Revision B keeps the function of the 1.4 change at every port but for the
two rules that release 1.6 mends (section Tests of the release 1.6 mends), so
it is judged by the released bench, the 1.0 bench with the 1.1 and 1.4 bench
patches, with revision B's own bench patch after them. The level
``mitosis_cre_100_lp`` lists the twelve runs of the change. Its result streams are compared with those of the change's final
netlist and with its own IHP reference. What is new sits inside the memory
wrappers, where the bench cannot see a clock edge that passes when it should
not, because such an edge changes only the power. Proofs of each wrapper shape
cover that part.

Bench and probe bench
---------------------

The released bench with revision B's bench patch passed 16 of 16 runs in the
sign-off's bench check of run s31, with the first round at 33,614 cycles. The released probe bench binds a probe into every sdlclkp_1 and
takes each for a unit's gate, so it fails every run of revision B at cycle 0
on the wrappers' read data gates, and it stays as released. Revision B has a
probe bench of its own, ``tb/tb_mitosis_cre_probes_lp.sv``, which keeps every
check of the released one and adds these:

.. list-table:: Checks of revision B's probe bench
   :header-rows: 1
   :widths: 34 66

   * - Where
     - Check
   * - Each macro clock edge
     - The port's select (csb0, csb1) is low at the edge, and the core is
       not in reset
   * - Each clk cycle
     - A port selected at a rising edge gets a macro edge, and a read data
       gate passes an edge exactly one cycle after its port's request and at
       no other time
   * - Table loads
     - Only port 0 of the reference and twiddle memories passes edges, as
       many as the bench's table accesses
   * - Workload
     - Every port in use passes edges, and reference port 0 and the port 1
       of the reference memory that MODE does not select pass none
   * - Both idle stretches
     - None of the 32 macro and read data clocks passes an edge
   * - Power-on
     - One gate per unit, one macro per memory and one read data gate per
       port, except ``u_result_mem`` port 0, whose gate the mutant check's
       flattening drops because no unit reads that port

Both held-open mutants that the released bench passes fail every run of it
(``clk1 edge with csb1 1`` and ``read data gate 0 passed an edge with no
request the cycle before``). It counts the table accesses in total, not for
each memory, and never judges shift, because the bench holds scan_en at 0.
The wrapper proofs cover shift. With it, the sign-off's checks in run s31
passed bench, coverage and mutants: lines 99.39 %, branches 99.34 %, mutants
29 of 30 and control mutants 19 of 20. The two survivors are those that no
port or probe can show (section Surviving mutants). With the bench alone the
mutant check read 29 of 30 and 16 of 20 in the release run s33, which counts
the bench alone, as at the 1.4 levels.


Tests of the release 1.6 mends
------------------------------

Revision B's bench patch (``lp/stop_and_held_response_tb.patch``) adds two
tests, written from the rules of the *Mitosis-CRE interface*, sections
Framing and Frames. The sign-off's bench check takes twelve runs at most, so
``disable`` runs ``stop_samples`` after its own test and ``drain`` runs
``core_frames`` after its own. Both also stay runs of their own for use by
hand.

* ``stop_samples`` logs every capture transfer at its clk edge and finds the
  ring_clk edge R that takes the stop. It places a burst's last sample, and
  in a second sweep a sample of another chain index (burst chain 0x12,
  sample chain 0x17), on each edge from just before R to past the fall of
  cap_ready, against a CTRL write of ENABLE = 0 and against a ring reset.
  It then stops a one-chain stream in search mode (203 transfers, so
  DISCARD_COUNT must read 203), and fills the pipeline, both capture
  buffers and the skid buffer behind a held result port before it clears
  ENABLE 2 to 100 clk cycles after cap_ready falls and releases the port.
  After each trial the result words, BURST_COUNT, DISCARD_COUNT,
  CORE_STATUS and FIRST_ERROR must agree with a model that takes every
  transfer as an accepted sample, and cap_ready must be 1 up to the fourth
  edge after R and 0 after the fifth.
* ``core_frames`` circulates two core-side frames on a ring of their own,
  each sent again whenever it comes back unserved, at fifteen spacings from
  a round of 6 to 64 ring_clk cycles, with register, table and peak reads
  and twiddle writes. Each frame must be served by its fourth pass with the
  model's data, writes are read back, and REQ_BUSY must read 0 afterwards.

On the RTL of revision B before the mends both fail, each in the simulator at
``+period_ns=10`` with its own misses (``MISS BURST_COUNT 3, expected 4``,
``MISS FIRST_ERROR reads 00000000 (clear), expected 80001712``, ``MISS
DISCARD_COUNT 201, expected 203``, ``MISS ring of 24, B 12 behind A and 12
ahead: A read of 100 not served in 40 passes (960 ring_clk cycles)``). On the
mended RTL both pass, with seeds 1 to 8 for ``stop_samples``, and the twelve
released runs pass unchanged. In ``core_frames`` the first frame is served at
its second pass and the other at its third in every case. The released RTL
also serves the close spacings (rounds of 6 to 10 ring_clk cycles, or frames
3 cycles apart), because there the held response is taken before the other
frame arrives.

The tests leave these parts of the rules unexercised:

* No run takes a synchronizer's third edge, so the stop always took effect
  at the fourth clk edge after R and a ring reset at its second ring_clk
  edge. The checks allow the later edges.
* A master that stops sending a core-side frame that came back unserved
  leaves its response held, and every other core-side frame then leaves
  unserved until a reset. The interface forbids such a master, and no test
  drives one.
* The bound of four passes in ``core_frames`` is the bench's own margin over
  the three passes seen. Rings shorter than 6 ring_clk cycles are not tried.

Proofs of the gated wrappers
----------------------------

``make lp-wrapper-proof-512`` and ``make lp-wrapper-proof-256`` each prove a
gated wrapper of revision B against the released wrapper of the same shape
(``lp/wrapper_miter.sv``, ``lp/wrapper_proof.sby``). Both run in SymbiYosys
with ``multiclock on`` and the engine ``abc pdr`` on one process, under a
900 s limit, and only the status PASS counts as proved. clk toggles at every
step, so the gated clocks are real edges. The kit cells of the wrappers
(``clkinv_16``, ``dlclkp_1``, ``sdlclkp_1``) have functional models in
``lp/kit_cells.v``, and the macros a functional model in ``lp/sram_model.v``
with the kit's pin names: a port samples at its clock's rising edge, and
after a read it drives the word from the falling edge until its next rising
edge, and an arbitrary value at all other times. Both copies' macros take
their read words from one shared source. This is sound because the proof
also shows that both macros see the same pins at every sampling edge, so
they take the same writes and reads in the same order. The requests change
only at rising edges of clk, and the only assumption is the kit's rule that
no write and read of one address meet in a cycle.

.. list-table:: Assertions of each shape, for port 0 and port 1
   :header-rows: 1
   :widths: 36 64

   * - Assertion
     - Holds that
   * - ``macro0_edge_on_request``
     - The macro clock rises at every edge that ends a cycle with a request
       and scan_en low
   * - ``macro0_edge_only_on_request``
     - The macro clock rises only at such an edge
   * - ``macro0_closed_in_shift``
     - The macro clock never rises at the end of a shift cycle
   * - ``rdata0_edge_after_request``, ``rdata0_edge_in_shift``
     - The read data flops' clock rises at the edge after a request, and at
       every edge in shift
   * - ``rdata0_edge_only_after_request``
     - It rises only then
   * - ``macro0_pins_equal``
     - Both macros see the same controls, address and data
   * - ``rdata0_equal``
     - The read data equals the released wrapper's in every cycle, judged
       until the first shift, after which the released wrapper's memory may
       hold what a shift wrote into it

The request flops ``en0_last`` and ``en1_last`` have no reset, so the
read data clock is judged from the second edge on. Covers (``smtbmc yices``,
depth 24) must reach an edge held back from a macro, a read held in cycle t+3
where the released wrapper no longer holds it, and a shift edge that reaches
the read data flops but not the macro. Both shapes are proved at frame 5 in
under a second, and every cover is reached.

Each ``-case`` target applies its shape's bad copies
(``tests/cases/memory_gating_proof_*_bad.patch``) one at a time and passes
only if the proof fails each with a counterexample on the assertion that the
patch names.

.. list-table:: Bad copies of the wrapper proofs
   :header-rows: 1
   :widths: 14 50 36

   * - Shape
     - Bad copy
     - Must fail on
   * - 512x32
     - The port 0 memory gate enabled on ``en0 & ~we0``, which drops the
       edge of every write
     - ``macro0_edge_on_request``
   * - 512x32
     - The port 0 memory gate held open
     - ``macro0_edge_only_on_request``
   * - 512x32
     - The port 1 output gate held open
     - ``rdata1_edge_only_after_request``
   * - 256x32
     - The port 1 memory gate held open
     - ``macro1_edge_only_on_request``
   * - 256x32
     - The port 0 output gate held open
     - ``rdata0_edge_only_after_request``
   * - 256x32
     - The port 0 memory gate without the shift input
     - ``macro0_closed_in_shift``
   * - 256x32
     - Port 1's read data flops loaded from port 0's macro output
     - ``rdata1_equal``

The proofs do not cover the top's connection of scan_en to each wrapper, a
scan_en or enable that changes in the low phase of clk, or the timing of the
macro's output against the read data flops' clock, which the sign-off's
timing checks judge.

Mutants of the gating change
----------------------------

Each mutant is a patch of a wrapper of revision B in
``tests/cases/memory_gating_mutant_*.patch``, in the form of the CLEAR
change's mutants. ``make lp-mutants`` first runs each named run and proof on
the unchanged copy, which must pass, and then each mutant on a fresh copy. A
gate held open or a memory gate that ignores shift changes only the power and
the shift, which no bench run can see, so those mutants name a wrapper proof,
whose bad-copy case must fail them on the named assertion. The target caught
11 of 11.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Mutant
     - Run
     - Caught by
   * - Port 0 memory gate held open (256x32)
     - ``lp-wrapper-proof-256``
     - ``macro0_edge_only_on_request``
   * - Port 1 memory gate held open (512x32)
     - ``lp-wrapper-proof-512``
     - ``macro1_edge_only_on_request``
   * - Port 0 output gate held open (512x32)
     - ``lp-wrapper-proof-512``
     - ``rdata0_edge_only_after_request``
   * - Port 1 output gate held open (256x32)
     - ``lp-wrapper-proof-256``
     - ``rdata1_edge_only_after_request``
   * - Memory gates that ignore shift (every wrapper)
     - ``lp-wrapper-proof-512``
     - ``macro0_closed_in_shift``
   * - Port 0 output gate a cycle early, on ``en0`` (512x32)
     - ``workload``
     - ``twiddle 441 reads``
   * - Port 0 output gate a cycle late (512x32)
     - ``workload``
     - ``twiddle 441 reads``
   * - Port 0 memory gate a cycle late, on ``en0_last`` (512x32)
     - ``workload``
     - ``twiddle 441 reads``
   * - Port 1 memory gate a cycle late (256x32)
     - ``workload``
     - ``result word 1: index 0``
   * - Port 1 memory gate on port 0's request (512x32)
     - ``workload``
     - ``result word 1: index 0``
   * - Output gates of the two ports swapped (512x32)
     - ``workload``
     - ``twiddle 441 reads``

The proof cases also fail the six mutants that the bench catches, each on an
edge assertion. The mutant runs use the 12.5 ns period of the simulation
rule, and the misses named for the bench rest on its default workload seed.

Checks of revision B beside the testbench
-----------------------------------------

``make lp-checks`` runs every check of the grade on revision B's final
layout, each with its bad case, and these of its own:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Target
     - Judges
     - Bad case
   * - ``clock-gating-check`` with ``--memory-gates``
     - Each SRAM clock pin behind its own port's memory gate, each read
       data flop behind its port's read data gate, the request flops on the
       free clock, and no gate enable tied to a constant
     - ``lp-clock-gating-case``: three faults planted in the 256x32
       wrappers of the synthesized netlist, each named in the report
   * - ``lp-power-idle``
     - Liberty power of an idle simulation of the final netlist at most
       5 mW (3.735 mW on the layout of release 1.6)
     - The base, 47.99 mW (``power-base-cases``)
   * - ``lp-power-macros``
     - Each SRAM's Liberty power in the workload at most 1.10 times the
       power of its ports' requests (1.00 at every SRAM)
     - The base, 3.2 to 78 times (``power-base-cases``)
   * - ``lp-streams-change`` (in ``lp-cross-checks``)
     - Result streams of the final netlist identical, cycle for cycle, to
       those of the 1.4 change's final netlist
     - ``compare-streams-case``, a changed word that must be caught
   * - ``lp-abstract-compare`` (in ``lp-cross-checks``)
     - The abstract's outline and pins equal to the base's
     - ``abstract-compare-case``

On revision B's layout of run s27 every check passed but the hand-off
constraints check at ff, which read ``cap_ready``'s hold 14 ps below the
sign-off's worst where 10 ps are allowed; the check stopped there and never
read the shift files. The output hold step (run record h01) closed the ff
gap to 0.1 ps. In the release run s30 the check then failed in shift at ss
on 512 unconstrained endpoints: revision B's read data flops, which in shift
only the SRAMs reach, whose clocks the memory gates hold still. The check now
counts such endpoints, where every start of their paths is an output of a
macro whose every clock pin the mode holds at a constant, and faults every
other; its bad copy ``scan_in_free`` (the shift constraints at ss without
``scan_in[0]``'s delays) fails on ``constrained``, as it must. Run again at commit 60d9b5a in the
release run's build, the check passed in both modes at ss and ff (run record
s30). On the layout of release 1.6 every check of ``make lp-checks``,
``make lp-ihp-checks`` and ``make lp-cross-checks`` passed at commit 16126b7
(run record s31).
