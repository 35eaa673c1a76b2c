==========================
Mitosis-CRE specification
==========================

Mitosis-CRE estimates the calibration response of each of the 32 transmit and
receive chains of a massive-MIMO radio unit. The digital front-end replays one
chain's captured burst at a time. The block correlates the burst with a known
reference sequence at 32 tap offsets, averages the taps over rounds, finds the
strongest tap with a sub-tap delay, and converts the taps to gain and phase at
16 subcarrier groups. The results stream out over a valid/ready port, and the
registers sit on a register ring that has a separate clock.

The block is written in Verilog and implemented on sky130 (sky130_fd_sc_hd)
with eight SRAM macros. The same RTL is synthesized for IHP SG13G2 as a
reference netlist only. The ports, registers and answers that you can observe
from outside are given in the *Mitosis-CRE interface* document. This document
covers the design behind them, in release 1.4. Release 1.1 adds the
FIRST_ERROR register to release 1.0 as a change to the 1.0 layout (see
Release 1.1 change below). Release 1.2 adds a 100 MHz speed grade of the 1.1
block, the level ``mitosis_cre_100`` (see Release 1.2 grade below), and
release 1.3 changes the grade's ingress at the capture port (Release 1.3
grade). Release 1.4 builds the grade again, with the same RTL, as a base that
holds spare cells (Spare cells), and makes a change on that base in metal
alone, the level ``mitosis_cre_100_meco``, in which a CLEAR also clears
DISCARD_COUNT and BURST_COUNT (Release 1.4 change). Release 1.5 adds
revision B of the grade, the level ``mitosis_cre_100_lp``, which has the
change's function and clocks each SRAM port only in the cycles that use it
(Power, and Revision B of the grade). Releases 1.0 and 1.1 stay at 80 MHz as
they were.

.. list-table:: Top-level parameters
   :header-rows: 1
   :widths: 15 15 70

   * - Parameter
     - Value
     - Meaning
   * - ``LANES``
     - 8
     - Complex multiply-accumulate lanes in the correlator (6 to 12 allowed)
   * - ``RING_ID``
     - ``4'h0``
     - Value of addr[15:12] that selects this block on the ring

Throughout this document P = ceil(32 / LANES) is the number of correlator
passes per chain (4 with 8 lanes).


Data flow
=========

A burst is BURST_LEN samples of one chain (288 to 512). A round is 32 bursts,
one per chain, in any order. The same chain may come twice in a row.

.. list-table:: Units of the core domain
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``ingress``
     - Skid buffer on the capture port, framing, chain check, ping-pong
       capture buffers
   * - Correlator
     - ``correlator``, ``corr_lane``
     - Sequencer, reference fetch, sample window, LANES complex MAC lanes
   * - Averager
     - ``averager``
     - Exponential average of 32 chains by 32 taps, fresh flags
   * - DFT
     - ``dft``
     - 16 groups by 32 taps with two complex MACs, feeds the peak unit
   * - CORDIC
     - ``cordic``
     - Gain and phase of each group
   * - Peak
     - ``peak_finder``
     - Strongest tap, parabolic sub-tap delay, 32-entry peak table
   * - Result
     - ``result_stream``
     - Result table, queue of finished chains, streamer with skid buffer
   * - Registers
     - ``ring_node``, ``reg_bridge``
     - Ring stop and register file (ring_clk), engine control and table
       access (clk)

The ingress fills capture buffers 0 and 1 in turn. Sample n of a burst is
written to address n. The chain index of the first sample names the burst. A
sample with another index sets CHAIN_ERROR and is still stored as part of the
burst. Each buffer is FREE, FILLING or FULL. When a buffer is full, the
ingress moves to the other one and holds cap_ready low while that one is not
free. The skid buffer takes the up to two samples that can arrive after
cap_ready falls.

The correlator takes full buffers in order. Each cycle it reads one sample
through port 1 of the buffer and shifts its window of LANES samples by one. The
reference sample of that cycle comes from port 1 of the selected reference
memory and reaches the lanes through registered copies. The window of the next
pass is preloaded through port 0 during the last cycles of the current pass,
so a chain takes exactly 256 * P cycles and passes and chains follow each other
with no idle cycle. At the end of a pass the lane sums move to an output
register, scaled and saturated to 16 bits. The correlator releases a buffer
after its last read of it. If the output register is still being folded when a
pass ends, the correlator waits at the pass boundary. This only happens under
result-port back-pressure.

The averager folds each output register into the averages memories, one
read-modify-write per tap on port 0, and then frees the register. A fold into
chain c waits while chain c's previous taps are still waiting for, or being
read by, the back end. After the last pass of a burst of chain c is folded, the
averager hands chain c to the back end through a single pending slot.

The DFT takes a pending chain only when that chain has no results still queued
for output. It reads two taps and two twiddles per cycle, so a group takes 16
cycles and a chain 256. The peak unit snoops the taps as the DFT reads them in
group 0. The DFT hands one (YI, YQ) pair per group to the CORDIC, at least 16
cycles apart, and the CORDIC finishes each pair within 16 cycles. The result unit writes slot c*16 + g, queues the
chain once its 16 words are written (a queue of 32 chains), and streams a
chain's words in group order. Chains are sent in the order they complete. A
stalled result port holds the pipeline back to the capture port, and a slot is
not overwritten before it is sent.


Memories
========

Each memory sits behind a wrapper with two ports. Port 0 reads or writes and
port 1 only reads. A request presented in cycle t is sampled by the macro at the
next rising edge. Read data is captured by an output flop in the wrapper and is
valid in cycle t+2 only, because the flop has no enable. In revision B the
flops load only after a request and hold the data until the next one
(section Revision B of the grade). The units do not write and read one
address in the same cycle.

.. list-table:: Memory instances
   :header-rows: 1
   :widths: 24 14 32 30

   * - Instance
     - Shape
     - Port 0
     - Port 1
   * - ``u_cap_mem0``, ``u_cap_mem1``
     - 512x32
     - Ingress writes, correlator preload reads
     - Correlator stream reads
   * - ``u_ref_mem0``, ``u_ref_mem1``
     - 256x32
     - Ring table access
     - Correlator reference reads
   * - ``u_avg_mem0``, ``u_avg_mem1``
     - 512x32
     - Averager read-modify-write
     - DFT reads
   * - ``u_twiddle_mem``
     - 512x32
     - Ring table access, or DFT even-tap reads
     - DFT odd-tap reads
   * - ``u_result_mem``
     - 512x32
     - Result writes
     - Streamer reads

On sky130 the wrappers hold sky130_sram_2kbyte_1rw1r_32x512_8 and
sky130_sram_1kbyte_1rw1r_32x256_8. On IHP they hold
RM_IHPSG13_2P_512x32_c2_bm_bist and RM_IHPSG13_2P_256x32_c2_bm_bist with port A
as port 0 and port B as port 1. Writes are full words, so the byte and bit
masks are tied to all ones. Port 0 of the twiddle memory belongs to the ring
only while the engine is stopped and idle. At all other times, including the
drain after a disable, it belongs to the DFT.

Each sky130 address pin (addr0 and addr1) has a 0.04 ns slew limit. The wrapper
drives each such bit through a separate sky130_fd_sc_hd__clkinv_16
(``u_addr0_drv_<i>``, ``u_addr1_drv_<i>``) from the inverted address, and the
floorplan places each inverter at its pin, just outside a 2 um macro halo.
The macros measure slew from 10 % to 90 % of the swing and the cell library
from 20 % to 80 %, so the pin sees the inverter's own slew times 4/3. The
inverter must therefore switch within 0.030 ns, which it does only from a fast
input edge. The floorplan feeds it through a clkinv_8 and a second clkinv_16
placed beside it, which keep that input edge near 0.06 ns.

.. list-table:: Word layouts
   :header-rows: 1
   :widths: 20 35 45

   * - Memory
     - Address
     - Bits
   * - Capture
     - Sample n at n
     - [23:12] I, [11:0] Q, [31:24] zero
   * - Reference
     - Sequence s in ``u_ref_mem<s[1]>`` at {s[0], n[7:1]}
     - Even sample in [15:0], odd in [31:16], I in the upper byte of each
       half, Q in the lower
   * - Averages
     - Chain c, tap t in ``u_avg_mem<t[0]>`` at c*16 + t[4:1]
     - [31:16] I, [15:0] Q
   * - Twiddle
     - g*32 + t
     - [31:16] C, [15:0] S, with W[g][t] = C + jS
   * - Result
     - c*16 + g
     - [31:16] gain, [15:0] phase

The reference and twiddle tables are written over the ring while the engine is
stopped and idle. The memories are not cleared by either reset, so you must
load both tables after power-up.


Arithmetic
==========

The RTL and the reference model follow this arithmetic bit for bit. In the
listings ``>>>`` is an arithmetic shift right (rounding toward minus infinity),
and ``sat16`` and ``sat24`` clamp to the signed 16-bit and 24-bit ranges.

Correlation
-----------

For a burst of chain c with W = WIN_OFFSET, s = REF_SEL and CS = CORR_SHIFT,
x[n] is capture sample n (12-bit I and Q) and r[n] is sample n of reference
sequence s (8-bit I and Q)::

   for t in 0..31:
     accI[t] = sum over n = 0..255 of ( xI[W+n+t]*rI[n] + xQ[W+n+t]*rQ[n] )
     accQ[t] = sum over n = 0..255 of ( xQ[W+n+t]*rI[n] - xI[W+n+t]*rQ[n] )
     tapI[t] = sat16(accI[t] >>> CS)
     tapQ[t] = sat16(accQ[t] >>> CS)

The accumulators are 30-bit signed. Pass p (0 to P-1) computes tap
t = p*LANES + k in lane k, and taps above 31 are dropped. The last sample read
is x[W+286], which is why WIN_OFFSET may not exceed BURST_LEN - 287.

Averaging
---------

Each component is averaged separately, with AS = AVG_SHIFT and a 17-bit
difference::

   fresh burst:  avg[c][t] = tap[t]
   otherwise:    avg[c][t] = avg[c][t] + ((tap[t] - avg[c][t]) >>> AS)

Each chain has a fresh flag in flops, set by core reset and by CLEAR. When the
averager folds pass 0 of a burst of chain c, it copies fresh[c] into a flag
that governs all passes of that burst, and it clears fresh[c]. A CLEAR in that
same cycle wins and leaves fresh[c] set. A CLEAR that arrives later applies to
the chain's next burst. All taps of a burst are therefore folded the same way.

DFT
---

For chain c and group g (0 to 15), with h[t] = avg[c][t]::

   XI[g] = sum over t of ( hI[t]*C[g][t] - hQ[t]*S[g][t] )
   XQ[g] = sum over t of ( hI[t]*S[g][t] + hQ[t]*C[g][t] )
   YI = sat24(XI >>> 14)
   YQ = sat24(XQ >>> 14)

The accumulators are 38-bit signed. The shift by 14 expects twiddles in Q1.14,
where 16384 stands for 1.0.

CORDIC
------

The CORDIC works in vectoring mode on 26-bit signed x and y and a 16-bit z that
wraps. Both right-hand sides of an iteration use the old x and y::

   if YI < 0:  x = -YI, y = -YQ, z = 0x8000
   else:       x = YI,  y = YQ,  z = 0
   for i in 0..15:
     if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
     else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   gain  = min(x >>> 4, 65535)
   phase = z mod 65536

   ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

ATAN[i] is round(atan(2^-i) / 2 pi * 65536). The gain word is therefore about
1.6468 * \|Y\| / 16, and a full turn of phase is 65536.

Peak
----

The peak unit works on the same averaged taps, as the DFT reads them in
group 0::

   p[t] = hI[t]^2 + hQ[t]^2                  (32-bit unsigned)
   k    = lowest t with the largest p[t]
   if k == 0 or k == 31:  frac = 0
   else:
     num = p[k+1] - p[k-1]
     den = 2*p[k] - p[k-1] - p[k+1]
     if den == 0:  frac = 0
     else:
       q    = floor(|num| * 128 / den)        (0 to 128, restoring divider)
       frac = min(q, 127) if num >= 0 else -q

frac is the sub-tap delay in 1/256 of a tap, positive toward higher taps. The
entry of chain c holds {valid, k, frac}. Core reset and CLEAR mark all entries
invalid.


Engine control
==============

The engine is controlled from the core domain by a ``running`` flop, which is
cleared by core reset.

The engine starts when it is not running, the synchronized ENABLE is 1 and the
core is idle. At start the core copies BURST_LEN, WIN_OFFSET and MODE into its
flops and checks that 288 <= BURST_LEN <= 512 and
WIN_OFFSET <= BURST_LEN - 287. With legal values the engine runs and the
ingress gets a one-cycle ``start`` pulse. With illegal values CONFIG_ERROR is
set and the engine stays stopped. You must then clear ENABLE, correct the
fields and set ENABLE again.

The core is idle when the ingress holds no partly or fully captured burst, the
correlator, averager, peak unit, DFT and CORDIC have no work, and the result
queue is empty.

Framing
-------

The front-end may have been stopped in mid-burst, so the block cannot assume
that the first sample after a start opens a burst. A flag ``search_forced`` is
set by core reset. It is cleared at each start, and also as soon as the core
sees ENABLE at 0 once its synchronizer has settled after the reset, because
software then starts the engine itself and knows where the front-end stands.
So only a restart with ENABLE still set across a core reset is forced to
search, while the first start after power-on follows ALIGNED. The ingress starts in search mode
when MODE.ALIGNED is 0 or ``search_forced`` is 1. In search mode it discards
samples until a sample's chain index differs from that of the previous
discarded sample, and it takes that sample as sample 0 of a burst. The first
sample after a start is always discarded in search mode. DISCARD_COUNT counts
the discarded samples and is cleared at each start, and at the level of
release 1.4 also by CLEAR (section Release 1.4 change). With ALIGNED = 1 and
``search_forced`` = 0, the first sample after start is sample 0.

Note that a stream of one chain does not change its index, so the search does
not end on it. Such a stream is accepted only with ALIGNED = 1, and not at a
restart with ENABLE still set across a core reset. To recover, clear ENABLE,
set it again, and let the front-end start its replay at a burst boundary.

Disable
-------

When the engine is running and the synchronized ENABLE falls to 0, ``running``
is cleared. cap_ready is loaded from ``running`` and falls one cycle later, so
the port can still transfer a sample at the edge that clears ``running`` and
at the next one. Counted from the ring_clk edge that takes the CTRL write,
that is the fourth rising clk edge, or the fifth when a synchronizer takes its
third edge. In revision B the ingress frames, checks, counts and stores every
sample that the port transferred, including those that wait in the skid
buffer behind two busy capture buffers, and drops the unfinished burst only
once it is stopped, holds no sample and cap_ready is 0. The dropped burst is
not correlated. Complete bursts drain through the pipeline, and the core then
reports idle. The ingress of the levels of releases 1.0 to 1.5 takes samples
only while ``running`` is 1 and empties the skid buffer at the stop, so the
samples transferred at the last two edges and those in the skid buffer are
lost unchecked (section Revision B of the grade).

Configuration writes
--------------------

The core copies the configuration fields only at start, while its synchronized
ENABLE is 1. The ring therefore refuses a write to
BURST_LEN, WIN_OFFSET or MODE while CTRL.ENABLE is 1, so the fields are stable
whenever the core may sample them. A write while ENABLE is 0 and the engine
still drains is accepted and takes effect at the next start.


Register map
============

The register file sits in the ring_clk domain, and the core-side addresses are
reached through a request handshake with the core. Fields, reset values and
error answers are given in the *Mitosis-CRE interface* document, section
Registers.

.. list-table:: Register map (word addresses in addr[11:0])
   :header-rows: 1
   :widths: 20 22 10 48

   * - Address
     - Name
     - Release
     - Use
   * - 0x000
     - CTRL
     - 1.0
     - ENABLE, CLEAR and ERR_CLEAR commands
   * - 0x001
     - STATUS
     - 1.0
     - Core idle, core in reset, request outstanding
   * - 0x002 to 0x004
     - BURST_LEN, WIN_OFFSET, MODE
     - 1.0
     - Configuration, sampled by the core at start
   * - 0x100 to 0x102
     - CORE_STATUS, DISCARD_COUNT, BURST_COUNT
     - 1.0
     - Core state, sticky errors and counters
   * - 0x103
     - FIRST_ERROR
     - 1.1
     - Burst and sample chain index of the first chain error
   * - 0x400 to 0x5FF
     - REF_TABLE
     - 1.0
     - Four reference sequences
   * - 0x800 to 0x9FF
     - TWIDDLE
     - 1.0
     - Twiddle table
   * - 0xC00 to 0xC1F
     - PEAK_TABLE
     - 1.0
     - One peak entry per chain

First error
-----------

The ingress checks each accepted sample after the first of its burst against
the burst's chain index. On a mismatch it raises ``chain_error`` for one cycle
and, at the same edge, loads ``error_burst_chain_reg`` and
``error_sample_chain_reg`` with the two indices, so the pulse and its indices
reach the register bridge together. The register bridge loads
``first_burst_chain`` and ``first_sample_chain`` when the pulse comes while
``chain_error_flag`` is 0 or ERR_CLEAR acts in the same cycle. The flag is
FIRST_ERROR.VALID, so no separate valid flop exists. The two index registers
have no reset. A read masks them with the flag, which gives 0 after a core
reset and after ERR_CLEAR. The new flops sit behind the unit's own gate
(``u_clock_gate`` in the ingress, ``u_bank_gate`` in the register bridge).


Clocks, crossings and resets
============================

The block has two clock domains. ``clk`` runs the core, at 80 MHz in releases
1.0 and 1.1 and at 100 MHz in the grade of release 1.2. ``ring_clk`` (20 MHz
at every level, asynchronous to clk) runs the ring stop and the register
file. All gated clocks come from ``clock_gate`` wrappers. Each control signal
that crosses passes a ``sync_2ff`` in the receiving domain, and data fields are
held stable under a synchronized control.

.. list-table:: Clock domain crossings
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Scheme
   * - ENABLE
     - ring to core
     - Level
   * - CLEAR, ERR_CLEAR
     - ring to core
     - Pulse of one ring_clk cycle, taken by the core on its rising edge
   * - Request flag
     - ring to core
     - Level, four-phase handshake with the acknowledge
   * - Request address, write flag, write data
     - ring to core
     - Held in flops without reset, qualified by the synchronized request
   * - BURST_LEN, WIN_OFFSET, MODE
     - ring to core
     - Held, qualified by the synchronized ENABLE (changed only while ENABLE
       is 0)
   * - Acknowledge
     - core to ring
     - Level, four-phase handshake
   * - Response data and error
     - core to ring
     - Held, qualified by the synchronized acknowledge
   * - IDLE
     - core to ring
     - Level, status only
   * - CORE_RESET
     - core to ring
     - Level, 1 while the core is in reset

The ring raises the request only when its synchronized acknowledge is 0. The
core raises the acknowledge only after it has seen the request rise outside
reset. A ring reset drops the request, and the core then lowers its
acknowledge. When the ring sees CORE_RESET, it drops an outstanding request and
answers core-side frames with error = 1. Together these rules prevent a
duplicate or spurious access after either reset alone.

CLEAR and ERR_CLEAR cross as pulses rather than toggles. A ring reset returns
the line to 0, which the core ignores, whereas a toggle would be read as a
command. A pulse of one ring_clk cycle spans four clk cycles (five at
100 MHz), so the core always sees it, and the same holds for an ENABLE low
time of one ring_clk cycle.

Paths between clk and ring_clk are timed against a bound of 12.5 ns in each
direction, without clock latency, and their hold is not checked. Every such
path ends on a ``sync_2ff`` or carries held data that a synchronized qualifier
releases two or more ring_clk cycles later. The bound is one core period at
80 MHz and is kept at 100 MHz, where it still lies under the two core cycles
(20 ns) that a ``sync_2ff`` takes.

Resets
------

Each reset pin passes through a ``reset_sync`` in its domain. It is a
two-flop synchronizer of the pin level with no asynchronous clear, so all
flops of the domain enter and leave reset on the same clock edge and no port
output changes between edges. Its output drives the asynchronous reset pins of
the control flops. Data flops, including the data fields of port flops, have no
reset. With ``scan_mode`` = 1 the reset comes straight from the pin.

Both clocks must run while a reset is held. Each reset pin must stay asserted
for at least 8 ring_clk cycles (400 ns, 32 clk cycles at 80 MHz and 40 at
100 MHz). Both may be asserted
together. The length covers the longest chain of events that each reset must
complete before it ends:

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Core reset
     - Ring reset
   * - Reset synchronizer of the domain
     - 2 clk
     - 2 ring_clk
   * - CORE_RESET flop in the core
     - 1 clk
     -
   * - Ring synchronizer of CORE_RESET, with one cycle for phase
     - 3 ring_clk
     -
   * - Ring drops the request
     - 1 ring_clk
     -
   * - Core synchronizer of the request, with one cycle for phase
     - 3 clk
     - 3 clk
   * - Core lowers the acknowledge
     -
     - 1 clk
   * - Ring synchronizer of the acknowledge, with one cycle for phase
     -
     - 3 ring_clk
   * - Total
     - 275 ns
     - 300 ns

The totals are taken at 80 MHz. The worst case of 300 ns is 6 ring_clk
cycles, and the specified 8 cycles leave 100 ns of margin. At 100 MHz the clk
steps are shorter, so the totals fall to 260 ns and 290 ns.

A core reset alone empties the pipeline, the capture buffers and the result
queue, stops the engine, sets ``search_forced``, marks all chains fresh and
all peak entries invalid, and clears the sticky errors and both counters. The
memories keep their contents. No memory port is selected from the clk edge at
which the core enters reset to the edge at which it leaves it, so a reset that
lands in a table access or a fold neither writes nor reads a word. While the
core is in reset, cap_ready and res_valid are 0, and the ring answers
core-side frames with error = 1. If ENABLE is still set when the reset ends,
the engine starts again with a framing search.

A ring reset alone returns CTRL to 0, which disables the engine. The pipeline
then drains as after a disable. The configuration fields keep their values. An
outstanding core request is dropped, and frames that reach the block while the
ring is in reset are lost (ring_out_valid is 0).

Clock gating
------------

Each unit clocks its registers through one gate (``u_clock_gate``, or
``u_bank_gate`` in the register bridge and the ring stop). A gate passes
edges while its unit is handed work or holds work, and is closed when the unit
has nothing to do. The ingress, correlator and averager gates are also open
while the core is in reset, and every gate is open while scan_en is 1.

.. list-table:: Work of each gated unit
   :header-rows: 1
   :widths: 16 38 46

   * - Unit
     - Handed work by
     - Holds work while
   * - Ingress
     - RUNNING, a start, or cap_ready still 1 in the cycle after a stop,
       and at the level of release 1.4 the core's clear pulse
     - A sample sits in the skid buffer or is being written, or a capture
       buffer is filling or full
   * - Correlator
     - A full capture buffer
     - A chain is being primed or correlated, or a pass's sums have not been
       taken by the averager
   * - Averager
     - A pass offered by the correlator, or CLEAR
     - A pass is being folded, or a chain waits in the pending slot
   * - DFT
     - A chain in the averager's pending slot
     - A chain is being transformed, or a group is on its way to the CORDIC or
       the peak unit
   * - CORDIC
     - A group from the DFT
     - A group is being converted or its word handed on
   * - Peak
     - A tap pair read by the DFT in group 0, or CLEAR
     - A chain's peak or fraction is being computed, or its entry written
   * - Result
     - An allocated chain, or a word from the CORDIC
     - A chain is queued or being read out, or a word waits on the result port
   * - Register bridge
     - A start check, a core-side request, or a first chain error to be held
       (release 1.1)
     - An access is being answered
   * - Ring stop
     - A write of CTRL or a configuration register, or a core-side frame
     - A core request's answer is being taken

Up to release 1.4 the memories are not gated. Their sixteen SRAM clock pins
and the 512 read data flops of the wrappers run on the free clock, and draw
about 43 mW of the grade's 88.5 mW of Liberty power in the workload and the
same at idle (section Power). Revision B gates each SRAM port and each port's
read data flops (section Revision B of the grade).

Each of the seven core units reports idle to the engine control only when it
holds no work, so a unit that reports idle is clocked only in a cycle that
hands it work. A core-side access passes exactly two edges through each bank
gate. The ring stop's gate passes one to send the request and one to take the
answer, and the register bridge's passes one to take the request and one to
load the answer.

From the ports this means that once the last result word has been sent, with
no sample offered and no frame for the block on the ring, every gate but the
ingress's is closed while the engine runs, and every gate is closed once the
engine has stopped. While the tables are loaded with the engine stopped, only
the two bank gates pass edges, two for each access.


Throughput
==========

A round from idle, with a sample offered in each cycle and res_ready held at 1,
takes at most 256 * P * 32 + 1,000 cycles from the first sample accepted to the
last result word accepted. With 8 lanes this is 33,768 cycles. The budget is
made up as follows:

.. list-table:: Cycle budget of a round from idle (LANES = 8, BURST_LEN = 512)
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Budget
     - Planned
   * - Head, first sample to correlator start (BURST_LEN + 20)
     - 532
     - 525
   * - Correlation of 32 chains (256 * P * 32)
     - 32,768
     - 32,768
   * - Tail, end of the last pass to the last word
     - 400
     - 310
   * - Total
     - 33,768
     - 33,603

The planned head is 512 samples, 3 cycles to write the last one and 10 cycles
to preload the first window. The planned tail is the last fold (11 cycles), the
DFT of the last chain (256 plus 3), the last CORDIC (16), and the write and
stream of 16 words (about 24). Refilling a capture buffer takes 512 cycles,
which is shorter than a chain at any lane count in range, so the correlator
does not wait for samples in a sustained round.

In back-to-back rounds the next round's first burst is accepted while the last
chain still correlates. A round measured from its first sample would then
include up to one chain of waiting. Later rounds are therefore measured from
the previous round's last result word, and that period is exactly
256 * P * 32 cycles.

The workload run of the testbench starts from idle with BURST_LEN = 512 and
ALIGNED = 1, runs at least three rounds, prints ``FIGURE round_cycles N`` for
the first round and asserts the period of the later rounds.


Test modes
==========

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 22 64

   * - Mode
     - Clocks
     - Settings
   * - func
     - clk 12.5 ns (10 ns in the 100 MHz grade), ring_clk 50 ns,
       asynchronous
     - scan_en = 0, scan_mode = 0, held by case analysis
   * - shift
     - clk and ring_clk 50 ns, in phase from the tester
     - scan_en = 1, scan_mode = 1, clock gates open, resets from the pins

The flow replaces the flops with scan flops and stitches eight balanced chains
after a first placement, by location. ``scan_in[7:0]`` and ``scan_out[7:0]``
are declared in the RTL, where scan_out is tied to 0, and the flow rewires
them. A chain that passes from ring_clk flops to clk flops goes through a
lockup latch. No chain ends on the first stage of a synchronizer.

Each unit gates its registers with one ``clock_gate`` (correlator lanes,
DFT, CORDIC, averager, peak unit, ingress, result unit and the ring register
file). Its enable is the unit's work flag and its test enable is scan_en.
Synthesis may infer further gates for register banks with enables. On sky130
the gate is sky130_fd_sc_hd__sdlclkp_1 and on IHP sg13g2_slgcp_1. In
revision B the memory wrappers' gates follow the same rule for the read data
flops, while the SRAM clock gates stay closed in shift, so that no shift can
write a memory (section Revision B of the grade).


Floorplan
=========

Outline
-------

The outline is a rectangle with a width to height ratio of 3:2. It is fixed at
RTL freeze so that utilization is 46 %. Utilization is the area of the standard
cells (taps included, fill and decap excluded) plus the macros, divided by the
core area. It is measured on the placed database before clock tree synthesis by
a script of the project.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - sky130_sram_2kbyte_1rw1r_32x512_8, six of them
     - 683.10 x 416.54 um, 1.707 mm2
   * - sky130_sram_1kbyte_1rw1r_32x256_8, two of them
     - 479.78 x 397.50 um, 0.381 mm2
   * - Macros
     - 2.089 mm2
   * - Standard cells after synthesis (about 37,000 cells)
     - 0.40 mm2
   * - Standard cells placed, with taps and repair buffers
     - 0.507 mm2 (planned)
   * - Core area, (0.507 + 2.089) / 0.46
     - 5.64 mm2
   * - Core outline, 3:2
     - 2,910 x 1,940 um (planned), 2,909.96 x 1,939.36 um built
   * - Die outline, 3:2
     - 2,941.24 x 1,961.12 um, 5.768 mm2 (built)

Sizing the outline from the synthesized netlist alone gives a core of
2,849 um by 1,899 um, which reads about 47.8 % once taps and repair buffers are
placed. That is why utilization is taken on the placed database. The run
records give the measured cell area. The core and die were fixed at RTL
freeze at the built values above, which read 46.05 % on the placed database.

Macro rows
----------

.. list-table:: Macro rows, west to east
   :header-rows: 1
   :widths: 14 86

   * - Row
     - Contents
   * - North
     - ``u_cap_mem1``, ``u_ref_mem1``, ``u_avg_mem1``, ``u_result_mem``
   * - Band
     - Ingress, correlator window and lanes, averager, peak unit and DFT,
       CORDIC, result unit
   * - South
     - ``u_cap_mem0``, ``u_ref_mem0``, pin gap, ``u_avg_mem0``,
       ``u_twiddle_mem``

Each macro is oriented so that its port 0 pins, on its bottom and lower left
edge, face the band. The north row is placed as drawn (R0) and the south row
mirrored (MX). A channel of about 40 um between each macro and the core edge,
and about 60 um between neighbouring macros, carries the port 1 pins on the far
edges (dout1 and clk1 on the top, addr1 on the right and top). The lanes sit
between the capture and reference memories, each lane's accumulators beside its
multipliers, and the broadcast buses are registered in a tree of local copies.
The floorplan script finds macros and pins by query and computes all positions
from the outline.

The south row sets the width. Its four macros take 2,529.1 um, its two edge
channels 80 um and its two macro channels 120 um. With a pin gap of at least
180 um the core must be at least 2,909.1 um wide, which the planned outline just
meets. Each 0.01 mm2 of placed cells changes the width by about 5 um. If the
placed cell area comes out lower than planned, the outline shrinks and the edge
channels are narrowed, so the gap does not fall below 180 um. The north row needs
2,789.1 um with the same channels, which leaves about 120 um of slack. The band
between the rows is about 1,027 um high (1,940 um less two 416.54 um macros and
two 40 um channels).

The floorplan check holds the channels on the placed layout. An edge channel
must be at least 40 um wide and a channel between macros at least 60 um, each
less one 0.46 um site that the snapping of a macro to the site grid can take.
The south pin gap must be at least 180 um. The check reads these widths on the
placed 1.0 layout:

.. list-table:: Channel widths of the placed 1.0 layout, west to east
   :header-rows: 1
   :widths: 14 86

   * - Row
     - Channels (um)
   * - North
     - 40.02, 100.28, 100.28, 100.28, 40.02
   * - South
     - 40.02, 59.80, 181.24 (pin gap), 59.80, 40.02

The south row has 0.9 um to spare, so a south macro moved by 50 um cuts the
pin gap to 130 um or a macro channel to 10 um. The 100 MHz grade keeps the
1.0 macro positions in both rows. A north macro may move by up to about
120 um where a placed run shows a read or broadcast path that needs it, with
the reason in the run records, and none was moved because the core met 10 ns
with the macros where they are (runs g03 to g10). The grade's pins are fixed
at their 1.1 positions from a list taken from the 1.1 layout.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 22 18 60

   * - Interface
     - Edge
     - Placement
   * - Capture port
     - West
     - At band height
   * - Scan ports
     - West
     - Beside the capture port
   * - Result port
     - East
     - At band height
   * - Ring, clocks, resets
     - South
     - In the gap between ``u_ref_mem0`` and ``u_avg_mem0``

The west edge carries 49 pins, the east edge 43 and the south gap 108 (104 ring
pins, two clocks and two resets). Each input drives a flop near its pin, and
each output comes from a flop near its pin. The ring node's port flops sit at
the south gap, and the register file and bridge sit in the band above it.

Power grid
----------

Standard cells are fed by met1 rails. Vertical met4 straps run in the band and
in the channels and stop at the macro halos, because the macros obstruct met1
to met4. Each channel holds at least one met4 strap pair, so that no row beside
a macro is left unfed. Horizontal met5 straps run across the core and over the
macros, with vias down to the macros' met4 rings. The grid is fed from the ends
of the met5 straps on the west and east edges. Signals use met1 to met4.

The static drop must stay within 3 % per rail, which is 48 mV at the 1.60 V
slow corner, with 3 mW drawn by each of the eight macros.


Clocking
========

Both clocks enter at the south pin gap. The clk tree rises from the gap to the
middle of the band and spreads from there. The SRAM clock pins hang on the
register tree and are balanced to the flops that feed and capture the macros,
because the half-cycle read and the address setup both depend on when the
macro clock arrives. The ring_clk tree stays near the gap, where the ring node
sits.

The 100 MHz grade builds its tree with the same settings as 1.0. A shorter
tree would gain little, because the worst core paths pay 0.03 to 0.13 ns of
clock (run g01), and it would put the clock-pin slew, the SRAM clock balance
and hold at ff at risk. Release 1.2 put a sky130_fd_sc_hd__clkbuf_16 after
each leaf that fed the capture registers, to clock them about 0.1 to 0.15 ns
after the tree's mean. Release 1.3 has no such buffer. With the capture-port
change, setup at ss has more room than hold at ff (run g15), and a later clock
would move the smaller of the two margins the wrong way. The capture registers
hang on the ingress's gated clock like its other registers. Only
``cap_ready_reg`` is clocked apart, through a clkbuf_8 of its own from the
input of its leaf buffer, about 0.2 ns ahead of the leaf and within the
sign-off's port-register window (section Timing budgets).


Timing budgets
==============

The targets apply at the sky130 slow corner (ss, 1.60 V, 100 C) with 5 % OCV.
The setup uncertainty is 375 ps and the hold uncertainty 50 ps, and hold is
judged at the fast corner (ff). The clk period is 12.5 ns in releases 1.0 and
1.1 and 10 ns in the 100 MHz grade, which keeps the same corners, derates and
uncertainties. In shift mode clk runs at 50 ns, and ring_clk runs at 50 ns in
both modes, at every level.

The port budgets outside the block are the same in nanoseconds at every level,
because the front-end's capture-memory read path and the consumer beyond the
east edge do not get faster with this block. Each level sets its period and
port budgets in one place, its functional constraints
(``constraints/mitosis_cre_func.sdc`` at 80 MHz and
``constraints/mitosis_cre_100_func.sdc`` at 100 MHz), and both source the same
functional-mode constraints.

.. list-table:: Margins inside the block, before uncertainty
   :header-rows: 1
   :widths: 34 16 25 25

   * - Path
     - Outside
     - Inside, clk at 12.5 ns
     - Inside, clk at 10 ns
   * - Capture port in and out
     - 8.1 ns
     - 4.4 ns
     - 1.9 ns
   * - Result port in and out
     - 5.6 ns
     - 6.9 ns
     - 4.4 ns
   * - Ring in and out (ring_clk, 50 ns)
     - 20 ns
     - 30 ns
     - 30 ns
   * - SRAM read, falling edge to capture flop
     -
     - 6.25 ns
     - 5.0 ns

The capture port is the tight interface. At 80 MHz about 4.0 ns remain after
the 375 ps uncertainty, which must cover the clock insertion delay at the port
flop, its clock-to-output delay and the wire to the west pins on the output
side, and the wire and setup on the input side. This only works with the port
flops at the pins. The result port keeps about 6.5 ns on the same terms, and
the ring about 29.6 ns for its single flop stage.

The sky130 macros launch read data after the falling clock edge, so the read
has half a cycle. The macro's clock-to-data delay is at most 0.53 ns in its
typical model, or 0.58 ns after a 10 % derate for the slow corner. With the
375 ps uncertainty and about 0.3 ns of flop setup, about 5.0 ns of slack
remain at 80 MHz. Even at twice the typical macro delay about 4.5 ns remain.
This slack is an estimate, because the macros come with typical models only.
The address path has a full cycle, and its only special element is the strong
inverter at each pin, against a setup of 0.10 ns at the macro.

The scan ports are timed in func as well, with a nominal 40 % of the clk period
outside on each side, as on the ring (5.0 ns at 80 MHz, 4.0 ns at 100 MHz).

The slacks after routing are reported in the run records. Until then the
figures above are planned values.

100 MHz grade
-------------

At 10 ns the capture port keeps 1.9 ns inside, and 1.525 ns after the setup
uncertainty. The result port keeps 4.4 ns, or about 4.0 ns after the
uncertainty, and the ring is unchanged. The SRAM read has half of the 10 ns
cycle, 5.0 ns. Less the 0.58 ns derated macro delay, the 375 ps uncertainty
and about 0.3 ns of setup, about 3.7 ns of slack remain, and about 3.3 ns at
twice the typical macro delay. These two slacks are estimates for the same
reason as at 80 MHz.

Budgets scaled with the period (6.5 ns for the capture port and 4.5 ns for the
result port) would pass the block's own sign-off and fail beside the
unchanged front-end and consumer (the design review, finding G1).

The capture port's window is narrow at 10 ns. An input may change 0 ns after
the mean clock arrival and must be stable 8.1 ns before the next one. The
port delays count from a reference register near the mean arrival, whose clock
shares only the root of the tree with the capture registers, so the 5 %
derates take about 0.36 ns at ss and 0.12 ns at ff with no reconvergence
credit. Cells are about 2.5 times faster at ff than at ss, so a capture input
must reach its flop fast enough for setup at ss and slowly enough for hold at
ff.

In release 1.2, ``cap_valid`` ANDed with ``cap_ready_reg`` was the load enable
of the 29 ``in_data`` registers and ``in_valid``, which took a fanout tree and
30 load muxes. No layout closed both corners, and the best layout (run g10)
missed setup at ss by 0.123 ns (run s16). Release 1.3 changes the grade's
ingress so that every capture input reaches one flop (section Release 1.3
grade). The budgets of each capture input, from its port to the D pin of its
flop, are then these.

.. list-table:: Capture port budgets of the grade, func
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Setup at ss
     - Hold at ff
   * - Window from the mean clock arrival
     - 1.9 ns
     - 0 ns
   * - Uncertainty
     - 0.375 ns
     - 0.05 ns
   * - Derates on the clock paths (clock_ns)
     - 0.36 ns
     - 0.12 ns
   * - Flop (sdfxtp setup, hold)
     - 0.42 to 0.45 ns
     - -0.04 ns
   * - Port driver (buf_4 into the pin)
     - about 0.08 ns
     - about 0.03 ns
   * - Port to D pin, each capture input
     - at most about 0.64 ns
     - at least about 0.09 ns

A capture path is the port buffer, at most one hold buffer and the load mux of
``in_data`` (an inverter and an o21ai), about 0.39 to 0.52 ns at ss and 0.15
to 0.20 ns at ff. The flow's own hold repair would pad it to its margin of
0.15 ns at ff, which costs about 0.37 ns at ss. The capture-port step of the
layout therefore keeps every capture path from repair and gives an input one
buf_1, at its load, only where its hold slack at ff is under a trigger. In
release 1.3 the trigger was 0.02 ns, and in its release layout only
``cap_valid`` got a buffer.

The trigger is read on the flow's timing, and the sign-off reads less hold on
the capture inputs than the flow does. In release 1.3 the difference was
17 ps (+0.035 ns against +0.052 ns on ``cap_data[11]``, runs s19 and g17).
On the first base of release 1.4 (run s21) the sign-off read every capture
input 15 to 23 ps below the flow, so an input at +0.021 ns in the flow could
fail at sign-off. The base therefore delays a capture input below 0.03 ns,
which keeps 7 ps of the largest difference in hand. On the signed-off base
(run s24) six inputs take the buffer at the tree stage (``cap_valid`` and
five data bits whose flow hold there was 0.028 to 0.030 ns), and the
difference is 7.1 to 23.2 ps. The
run record of run s24 lists every capture input in the flow and at sign-off.

The extra buffers move the capture port's smaller margin to the setup side.
On the base, setup at ss is +0.049 ns on ``cap_data[6]`` and hold at ff
+0.043 ns on ``cap_data[16]``, where release 1.3 had +0.171 ns and
+0.035 ns.

``cap_ready`` leaves ``cap_ready_reg``. Its clock-to-output, port buffer and
wire must fit in the same 1.9 ns less the uncertainty and the derates. The
register is placed at the west pin as an sdfrtp_1, which drives only the
buf_8 port buffer and one buf_4 for its loads inside the block. An sdfrtp_4
there is slower at ss (0.995 ns from clock to a falling output, run g13), so
the smallest drive is the fastest.

The figure also depends on the register that the port budgets count from,
the one nearest the tree's mean. On its leaf, ``cap_ready_reg`` is clocked
about 0.2 ns after the mean. The sign-off then read +0.384 ns with its
reference register, which shares most of the register's clock path, while the
hand-off views read +0.123 ns against the same register on the router's
timer, and about +0.09 ns against a register on another branch (run s18). The
register is therefore clocked through a clkbuf_8 of its own from the input of
its leaf buffer, about 0.2 ns earlier (run g17). That keeps it within the
sign-off's port-register window, so the offset needs no exception, and it
gives ``cap_ready`` about +0.25 ns against any reference.

.. list-table:: Capture port at 10 ns, func, worst of each group
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Setup at ss
     - Hold at ff
     - Wires
   * - g01, the 1.0 layout as built
     - -1.175 ns (``cap_valid`` to ``in_data[24]``)
     - +0.135 ns (whole block)
     - Flow extraction
   * - g10, release 1.2 (run s16)
     - -0.123 ns (30 endpoints, ``cap_valid`` to ``in_data``)
     - +0.032 ns
     - Sign-off
   * - g15, capture inputs
     - +0.147 ns (``cap_valid``)
     - +0.055 ns (``cap_data[11]``)
     - Flow extraction
   * - g15, ``cap_ready`` on its leaf
     - +0.299 ns
     - +0.138 ns
     - Flow extraction
   * - g17, release 1.3, capture inputs
     - +0.171 ns (``cap_valid``)
     - +0.052 ns (``cap_data[11]``)
     - Flow extraction
   * - g17, release 1.3, ``cap_ready`` clocked early
     - +0.255 ns
     - +0.084 ns
     - Flow extraction
   * - Base of release 1.4 (run s24), capture inputs
     - +0.049 ns (``cap_data[6]``)
     - +0.043 ns (``cap_data[16]``)
     - Sign-off
   * - Base of release 1.4 (run s24), ``cap_ready``
     - +0.539 ns
     -
     - Sign-off
   * - Change of release 1.4 (run s25), capture inputs
     - +0.050 ns (``cap_data[6]``)
     - +0.043 ns
     - Sign-off

The sign-off figures of the release 1.3 layout (run g17) are in the run record
of run s19.


Accuracy
========

The fixed-point arithmetic was compared with the same computation in floating
point by the script ``model/accuracy.py``, run with its default seed 7 over 400
random channels (``python3 model/accuracy.py``). Each channel is a delayed, scaled and rotated copy of one of
four random reference sequences, with up to two weaker echoes and noise, at a
random BURST_LEN, WIN_OFFSET, AVG_SHIFT and one to five bursts. CORR_SHIFT is
chosen per channel so that the strongest tap stays below half of the 16-bit
range. The twiddles are a 32-point DFT in Q1.14 at the 16 bins -16, -14 and so
on up to 14. The floating-point path uses exact twiddles and exact averaging,
so the errors include the twiddle rounding.

.. list-table:: Fixed point against floating point (absolute errors, 6,400 groups and 400 peaks)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Median
     - 99th percentile
     - Maximum
   * - Gain error (dB)
     - 0.0032
     - 0.0721
     - 0.2768
   * - Phase error (degrees)
     - 0.0124
     - 0.4905
     - 2.2806
   * - Peak delay error (taps)
     - 0.0020
     - 0.0039
     - 0.0042

No tap saturated in the run. The gain error is set by the resolution of the
gain word. The CORDIC output is shifted right by 4, so a single tap at half
scale gives a gain word of about 1,690. In this run the gain words had a median
of 905, a first percentile of 186 and a maximum of 3,507, which leaves a factor
of 18 of headroom below the clamp at 65,535. A shift of 8 was tried first and
gave gain words with a median of 56 and errors up to 4.95 dB in deep notches of
the channel. The peak delay error stays
within the 1/256 tap step of frac.


Release 1.1 change
==================

Release 1.1 is built as a change to the signed-off 1.0 layout, so the 1.0
floorplan, clock trees, scan chains and routing stay in place. The RTL change
is kept as a patch on the 1.0 sources, and ``make`` builds the 1.1 level from a
patched copy beside the 1.0 level. The layout change is a script on the 1.0
final database. It adds 69 cells in free sites near the logic that they serve:
26 beside the ingress registers that hold the chain indices, 42 beside the
register bridge's access and answer registers and one in the ring stop. No 1.0 cell is moved, removed
or resized.

The ring stop's decode of the core registers drops its addr[1:0] != 3 term,
so reads of 0x100 to 0x103 go to the core. In the layout this is one input
of one and3 tied high. The register bridge's read path of 1.0
is kept. A 1.0 read of 0x103 loaded 0
into the answer register with error = 1, so the 1.1 fields are ORed into the
answer register's inputs, and the error bit is cleared, under a decode of
0x103 in the decode state. The new flops join the gated clock of their unit
(``u_clock_gate`` of the ingress, ``u_bank_gate`` of the register bridge, whose
enable gains the load term) at the nearest leaf, and the scan chains take them
in after a register of the same unit and clock.

.. list-table:: Scan chains in release 1.1
   :header-rows: 1
   :widths: 14 20 66

   * - Chain
     - Flops
     - Change from 1.0
   * - 0 to 5
     - 814 to 815
     - None
   * - 6
     - 825
     - The ten ingress index flops after ``u_ingress.chain0[1]``
   * - 7
     - 825
     - The ten bridge index flops after ``u_reg_bridge/ack_rdata_reg[10]``

The run record *e01: FIRST_ERROR as an ECO on the 1.0 layout* gives the
estimate, the cost and the timing before and after.


Release 1.2 grade
=================

The 100 MHz grade, level ``mitosis_cre_100``, has the function of release 1.1
(the 1.0 RTL with the FIRST_ERROR patch) and the same ports, pins, pin order
and outline (2,941.24 x 1,961.12 um). It is not a change to the 1.0 layout.
The grade is implemented anew from synthesis at 10 ns with the 1.0 flow and
scripts, in a build folder of its own, so its netlist, placement, clock tree,
scan chains and routing are its own.

.. list-table:: The grade beside release 1.1
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.1
     - 100 MHz grade
   * - clk in func
     - 12.5 ns
     - 10 ns
   * - Port budgets outside
     - 8.1 ns capture, 5.6 ns result, 20 ns ring
     - The same
   * - Layout
     - Change to the 1.0 layout
     - New from synthesis, 1.0 macro positions
   * - Clock tree
     - The 1.0 tree
     - Built with the 1.0 settings, one clkbuf_16 after each leaf that feeds
       the capture registers
   * - Sign-off
     - Signed off
     - Not signed off in release 1.2 (capture-port setup); release 1.3
       changes the ingress and is signed off

Given the 10 ns clock, synthesis builds carry networks in the lane sums and
multipliers, the CORDIC and the DFT. It gives 41,451 cells, where the same
synthesis at 12.5 ns gives 38,778 (run g02), well within the ceiling of
74,000. After layout the core meets 10 ns (runs g03 to g10). The capture port
misses setup at ss, for the reason given in section Timing budgets, so the
grade is not signed off. The rest of release 1.2 is built from the layout of
run g10, signed off in run s16 (41,443 cells synthesized by the sign-off's
count).

Release 1.3 grade
=================

Release 1.3 changes the grade's ingress at the capture port, and nowhere else.
Releases 1.0 and 1.1 keep their RTL, layouts and netlists. The change is kept
apart from the 1.1 patches and applied to the grade's copy of the sources
alone.

.. list-table:: Capture registers of the ingress
   :header-rows: 1
   :widths: 22 39 39

   * - Register
     - Release 1.1
     - 100 MHz grade, release 1.3
   * - ``in_valid``
     - Flop with reset, loads ``cap_valid`` AND ``cap_ready_reg``
     - Wire, ``cap_valid_reg`` AND ``cap_ready_last``
   * - ``cap_valid_reg``
     - None
     - Flop without reset, loads ``cap_valid`` on every edge of the gated
       clock
   * - ``cap_ready_last``
     - None
     - Flop with reset, loads ``cap_ready_reg`` on every edge of the gated
       clock
   * - ``in_data``
     - Loads ``cap_data`` while ``cap_valid`` and ``cap_ready_reg`` are 1
     - Loads ``cap_data`` while ``cap_ready_reg`` is 1

Each capture input now reaches one flop, with no gate in front of it beyond
the load mux of ``in_data``, whose select is a flop. The two flops that
replace the ``in_valid`` flop load on the same edges as it did, so their AND
equals it in every cycle. While the reset is asserted ``cap_ready_last`` is 0,
so ``in_valid`` is 0 as before. ``in_data`` may now take a word that the port
did not transfer, but it is read only through the head of the skid buffer and
a push into it, both of which need ``in_valid`` while the skid buffer is
empty. In that cycle ``in_data`` holds the transferred word under the old and
the new enable alike. The unit's clock gate is open while ``in_valid`` or
``cap_ready_reg`` is 1, so every edge that the change relies on reaches these
flops. The cap_ready sequence, the capture writes and the result streams are
therefore the same as in release 1.1, cycle for cycle.

A clock gate of its own for the ``in_data`` flops was not taken. It would
clock them about 0.6 ns after the tree's mean, beyond the 300 ps limit for
port registers, with too much clock-pin slew (the design review, finding G8).

The *Mitosis-CRE verification* (section Capture-port change of the
100 MHz grade) gives the proof and the tests that show the function
unchanged. Section Timing budgets gives the budgets of the capture port.


Spare cells
===========

Release 1.4 builds the 100 MHz grade again as a base for changes in metal
alone. Its RTL, constraints, outline, pins, macro positions, clock tree
settings and capture-port step are those of release 1.3, except that the step
delays a capture input below 0.03 ns of hold instead of 0.02 ns (section
Timing budgets). The specification's locked limits are unchanged. The placement adds clusters of
spare cells, which a later change can connect through the metal layers while
every base layer stays as it is. Release 1.3 stays buildable at its release
commit (52a60ca, release run s20) and is replaced by the base.

Count and mix
-------------

The spares are sized from the two register changes that the block has seen.

.. list-table:: Register changes that the spares must hold
   :header-rows: 1
   :widths: 20 56 24

   * - Change
     - Cells
     - Units
   * - FIRST_ERROR, release 1.1
     - 69 cells, of which 20 flops, 25 MUX2 as hold and select muxes, 4 load
       terms, 5 decode gates, 11 ORs in the read merge, 2 buffers and a tie
       cell
     - Ingress, register bridge
   * - CLEAR of the counters, release 1.4
     - A gate on each of the 16 BURST_COUNT inputs (an AND2 with the
       inverted clear, a MUX2 whose tied-low input the clear selects, or a
       NAND2 and an inverter), an OR2 and a NOR2 on the start terms of
       DISCARD_COUNT, an OR2 on the ingress gate's enable, a buffer for the
       clear pulse, inverters for the inverted clear, and buffers as
       repeaters to far gates
     - Ingress

At 100 MHz an x1 driver meets the 1 ns slew limit over about 150 um of wire,
so the gates of a change must lie within about 150 um of the logic that they
serve. The clusters within that reach of one unit must then hold the whole
change in that unit. Three or four clusters lie within reach of the ingress
counters (in the base, clusters 09 and 11 within 70 um of the counter flops,
and 08 and 10 at 106 to 120 um). The 1.4 change gates 16 register inputs and
a few more terms with the clear, so each cluster needs about six gates that
can do so. A first trial with 13 spares a cluster, four of which could take a
clear, left slew misses of 2 ns on two x1 drivers that drove gates 300 um
away.

The first estimate was about 2 % of the cells, some 800, in 60 to 80
clusters. The six clear-capable gates (two AND2, three MUX2 and a NAND2 with
its inverters) raised the mix to 15 spares. With 64 clusters, within that
range, the base holds 960 spares and 64 tie cells, 1,024 cells in all and
about 2.4 % of the cells.

.. list-table:: Mix of each cluster
   :header-rows: 1
   :widths: 14 30 8 48

   * - Kind
     - Cell
     - Count
     - Use
   * - ``inv_a``, ``inv_b``
     - sky130_fd_sc_hd__inv_2
     - 2
     - Inverted clear or select, second stage of a NAND2
   * - ``nand2``
     - sky130_fd_sc_hd__nand2_2
     - 1
     - Gated input with an inverter after it
   * - ``nor2``
     - sky130_fd_sc_hd__nor2_2
     - 1
     - Start or clear term of inverted sense
   * - ``and2_a``, ``and2_b``
     - sky130_fd_sc_hd__and2_2
     - 2
     - Register input gated by an inverted clear, load terms
   * - ``or2_a``
     - sky130_fd_sc_hd__or2_2
     - 1
     - Added term of an enable, a clear or a read merge
   * - ``mux2_a`` to ``mux2_c``
     - sky130_fd_sc_hd__mux2_2
     - 3
     - Hold and select muxes, or a tied-low input selected on clear
   * - ``xor2``
     - sky130_fd_sc_hd__xor2_2
     - 1
     - Compare or count
   * - ``buf``
     - sky130_fd_sc_hd__buf_4
     - 1
     - Fanout of a new signal, or a repeater to a far gate
   * - ``delay``
     - sky130_fd_sc_hd__dlygate4sd3_1
     - 1
     - Hold delay
   * - ``flop``
     - sky130_fd_sc_hd__sdfrtp_1
     - 1
     - Scan flop with reset
   * - ``diode``
     - sky130_fd_sc_hd__diode_2
     - 1
     - Antenna cure, left open
   * - ``tie``
     - sky130_fd_sc_hd__conb_1
     - 1
     - The cluster's own LO and HI nets, not a spare

Flops are the scarcest spare, one in each cluster. A change with more than
about three new flops in one unit, like the ten in each unit of release 1.1,
cannot be made on the base and needs new base layers. This is a known limit
of release 1.4.

Placement
---------

The clusters are placed after global placement and before scan stitching.
The placed standard cells outside the capture-port keep-out (below) are split
into 64 groups of equal count, 716 or 717 cells each in the base, by cutting
the longer side of each group in turn. A cluster is placed beside the cell
nearest each group's centre of mass, so the clusters follow the logic and few
go in the empty east part of the core band. Detailed placement then legalizes
them with the other cells. The base places 2,626,608 um2 of cells against
2,617,238 um2 in release 1.3, 0.17 % of the core more.

The spacing below is taken between the cluster positions that the placement
lists (the cell nearest each group's centre), as straight lines from each
cluster to its nearest neighbour, over the 64 clusters. The median is the
mean of the 32nd and 33rd of the sorted distances.

.. list-table:: Spare clusters of the base
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Distance to the nearest cluster, median
     - 100.3 um
   * - Distance to the nearest cluster, largest
     - 468.4 um (clusters 62 and 63, by the result port)
   * - Largest distance from a flop to its nearest cluster centre, macros
       excluded
     - 626.4 um (``u_cap_mem0/rdata1_reg[24]``)
   * - Scan chains
     - 8 chains of 825 to 826 flops, 6,603 scan flops with the 64 spares

The farthest flop is a wrapper output flop beside its SRAM, away from the
band's logic. The specification's limit on that distance is 700 um, which
the floorplan check holds on the placed layout. The check measures to the
mean place of each cluster's legalized cells, and on the base of run s24 it
reads 643.9 um (``u_cap_mem1/rdata1_reg[31]``). A change at such a flop must
drive its wire through spare buffers as repeaters, one for about each 150 um.
The list of every spare with its place is the *Mitosis-CRE spare cells*.

Keep-out
--------

No spare cell is placed in the capture-port region, 0 to 340 um in x and 515
to 615 um in y, widened by 20 um on every side. The region holds the capture
pins, the port buffers, the capture flops and the 30 capture nets between
them, whose hold at ff keeps a few tens of ps (section Timing budgets). A
spare there would bring a change's new wires in among those nets.

Ties and clocks
---------------

Each cluster has a tie cell of its own (``spare_NN_tie``), so that its tie
nets stay inside the cluster and a change rewires only the clusters that it
uses. Every input of a spare gate is on the tie's LO net
(``spare_NN_zero``), every output is open, and the gates are dont_touch, so
that repair and resizing leave them alone. The diode is left open, so that an
antenna cure can take it onto a net.

A spare flop cannot be left tied off like a gate (the design review, finding
M1). A change in metal alone can add neither a clock branch nor a scan hop,
so each spare flop is built into the clock tree and the scan chains from the
start:

- D is on the zero net and RESET_B on the tie's HI net (``spare_NN_one``).
- CLK is on the gated clock of the unit whose flops are most numerous in the
  cluster's group. In the base that is the correlator for 30 clusters, the
  DFT for 13, the peak unit for 10, the averager and the result unit for 3
  each, the CORDIC and the ring stop for 2 each, and the ingress for 1.
- SCE is on ``scan_en``, and the flop is stitched into one of the 8 balanced
  chains with the other flops.
- The flop is not dont_touch, because the tree builder stops on a dont_touch
  sink.

The floorplan check holds these rules, the mix, the keep-out and the flop
distance. The clock-gating check counts a spare flop in the unit whose gate
clocks it, and the scan flush check stops on a spare flop that no chain
holds (*Mitosis-CRE verification*, section Spare cells).


Release 1.4 change
==================

In release 1.4 a CLEAR write also clears DISCARD_COUNT and BURST_COUNT, in
the clk cycle in which it marks the chains fresh. If a burst completes or a
sample is discarded in that same cycle, the clear wins and the counter reads
0.

.. list-table:: Counter clears
   :header-rows: 1
   :widths: 20 40 40

   * - Counter
     - Cleared at, releases 1.0 to 1.3 and the base
     - Cleared at, release 1.4 change
   * - DISCARD_COUNT
     - Core reset, each start
     - Core reset, each start, CLEAR
   * - BURST_COUNT
     - Core reset
     - Core reset, CLEAR

The change lies in the ingress. The core's clear pulse, which the register
bridge raises for one clk cycle for each CLEAR, becomes an input of the
ingress. Both counters sit behind the ingress clock gate, which is closed
while the ingress is idle, so the pulse also opens that gate. The ring side,
the crossing of CLEAR and every other register are unchanged. The change is
kept as an RTL patch and a bench patch, applied after the grade's patches to
a copy of the sources in ``build/meco``. Neither the 1.1 copy nor the grade's
copy applies them, so releases 1.0 and 1.1 and the base keep the counters as
before. The rule was first written as a clear at core reset alone, which left
out the start (the design review, finding M4).

Change in metal alone
---------------------

The level ``mitosis_cre_100_meco`` is the base's final layout with the change
made by connecting spare cells. No cell is added, moved, removed or resized,
fill included, and the base layers, the clock tree, the ports, pins and
outline, and met5 and via4 stay as they are. met5 and via4 carry only the
power grid's top straps and their vias. The layout stage works in two router
sessions around a splice:

#. The first session reads the base's final DEF. Reading the routed database
   in that session crashed the router.
#. It takes a spare buf_4 beside the clear register for the clear pulse. It
   then gates each BURST_COUNT input, least setup slack first, with the
   unused AND2, MUX2 or NAND2 that gives the shortest way from the input's
   driver through the gate to the flop. A gate more than 150 um from the
   driver is fed through a spare buffer beside the driver. The inputs that
   take the start pulse in the DISCARD_COUNT logic move to start OR clear
   through an OR2, or to start NOR clear through a NOR2, and the ingress
   gate's enable gains the clear through an OR2.
#. Nets whose li1 or met1 wiring lies on a pin of a used spare are released,
   because held metal there would leave the router no way into the pin. The
   stage stops if a clock net or a capture net would be released.
#. Every other net is held as special wiring of its own shapes. dont_touch
   does not keep the router from moving neighbours and clock trunks (the
   design review, finding M2), and held this way the clock nets and the 30
   capture nets cannot move.
#. The changed and released nets are routed, and antennas are cured by
   layer changes alone, so that no diode is needed.
#. ``scripts/splice_def.py`` puts their wiring into the base's DEF and fails
   unless the components, pins and supply wiring equal the base's.
#. The second session reads the spliced DEF, checks antennas and unwired
   nets, writes the final layout and times it.

The level's sign-off has the grade's locked limits. Its frozen group starts
from the base's final DEF and keeps the ports, pins, pin order, outline, base
layers, clock tree, and the layers met5 and via4. Its goals are no cell
added, moved, removed or resized, and at most 90 nets rerouted, twice the
estimate of 45 that the run record *m01: CLEAR clears the counters,
metal-only on the base* wrote before the stage first ran.

.. list-table:: The change on the base
   :header-rows: 1
   :widths: 28 16 28 28

   * - Figure
     - Estimate (m01)
     - Layout stage on the base of run s24 (flow)
     - Sign-off (run s25)
   * - Spare cells connected
     - 20 gates
     - 28, in clusters 09 (11), 11 (9), 08 (4), 10 (3) and 36 (1)
     - 28 in 5 clusters (spare list of the final DEF)
   * - Nets rerouted
     - 45
     - 83 listed: 53 changed (28 of them new) and 30 released
     - 80 (goal at most 90)
   * - Cells added, moved, removed, resized
     - 0
     - 0
     - 0, 0, 0, 0
   * - Ports, pins, outline, base layers, clock tree, met5 and via4
     -
     - Held
     - 0 changes
   * - Setup slack at ss, func
     -
     - +0.096 ns (base +0.094 ns), changed paths +0.665 ns
     - +0.050 ns on ``cap_data[6]`` (base +0.049 ns)
   * - Setup slack at ss, shift
     -
     - +1.477 ns (base +1.483 ns)
     - +1.572 ns (base +2.277 ns)
   * - Hold slack at ff, func
     -
     - +0.044 ns (base +0.045 ns), changed paths +0.188 ns
     - +0.043 ns (base +0.043 ns)
   * - Slew and load misses, antennas, router violations
     -
     - 0 misses, 4 antenna violations cured by jumpers, no diode
     - 0

The clear pulse drives a spare buf_4 beside its register, which reaches the
ingress. 13 DISCARD_COUNT inputs took the start term through one OR2 and 3
through one NOR2, so no DISCARD_COUNT bit needed a gate of its own. The 16
BURST_COUNT inputs took eight MUX2, five AND2 and three NAND2 with an
inverter, and two of them are fed through a spare buffer beside the driver.
The stage listed 83 nets, of which three came out with the wiring they had,
so the sign-off counts 80. The nets estimate left out the nets that are
released from the spares' pins. A trial on an earlier base connected 28
spares in the same clusters and rerouted 82 nets.

The shift figure falls on the path from ``rst_n`` through the new OR2 to the
ingress gate, in the flow and at sign-off. The func figures at sign-off are
set by the capture inputs, as on the base. The run record *m01: CLEAR clears
the counters, metal-only on the base* lists every spare used, with the net it
drives and its farthest load. The *Mitosis-CRE verification* (sections
Release 1.4 bench and Proofs of the CLEAR change) gives the tests and proofs
of the rule.


Power
=====

At 100 MHz most of the block's power goes into the SRAM clock pins. The
macros' Liberty charges internal energy on every edge of ``clk0`` and ``clk1``,
whether the port is selected or not: 13.8 pJ an edge on a 512x32 macro and
9.6 pJ on a 256x32 macro. The base of the grade (``mitosis_cre_100``) clocks
all sixteen pins from the free-running ``clk``, so they draw 40.8 mW in every
state of the block, the same at idle as in the workload. Revision B
(``mitosis_cre_100_lp``) clocks each port only in the cycles that request it.

Every figure in this section is taken at the sign-off's power corner,
tt_025C_1v80, with the kit's typical cell Liberty, the SRAMs' typical views
and parasitics extracted at that corner. The SRAMs have a typical view only,
so every figure that holds SRAM power is an estimate.

Figures of the base
-------------------

The workload is the bench run ``+test=workload`` on the final netlist with
``clk`` at 10 ns and ``ring_clk`` at 50.02 ns: three rounds of 32 chains with
8 lanes and bursts of 512 samples, after the tables are loaded. The table
gives the sign-off's own figures of run s24 (the whole run, 1,198.9 us) beside
the project's power report on the base (from 2 us to the end of the same run,
with the hand-off SPEF at tt).

.. list-table:: Workload power of the base at 100 MHz, in mW (estimate)
   :header-rows: 1
   :widths: 52 16 16

   * - Part
     - Sign-off run s24
     - Project's report
   * - SRAM clock pins (16)
     - 40.81
     - 40.81
   * - SRAM outputs, other Liberty power
     - 0.08
     - 0.00
   * - Memory output flops (``rdata0_reg``, ``rdata1_reg``)
     - 2.22
     - 2.12
   * - Other memory wrapper cells (address drivers, buffers)
     - 2.26
     - 0.30
   * - Clock tree and clock gates
     - 10.46
     - 10.47
   * - ``u_ingress``
     - 1.05
     - 1.05
   * - ``u_correlator``
     - 26.76
     - 26.75
   * - ``u_averager``
     - 0.14
     - 0.14
   * - ``u_peak_finder``
     - 0.70
     - 0.69
   * - ``u_dft``
     - 2.80
     - 2.79
   * - ``u_cordic``
     - 0.32
     - 0.33
   * - ``u_result_stream``
     - 0.06
     - 0.06
   * - ``u_reg_bridge``
     - 0.21
     - 0.21
   * - ``u_ring_node``
     - 0.29
     - 0.29
   * - Spare cells
     - 0.14
     - 0.14
   * - Other cells (reset synchronizers, ties, fill)
     - 0.10
     - 0.05
   * - Leakage of every cell and SRAM (0.125 mW of it the SRAMs')
     - 0.13
     - 0.13
   * - **Liberty power**
     - **88.52**
     - **86.31**
   * - SRAM allowance, 3 mW for each of 8 macros
     - 24.00
     - 24.00
   * - **Power figure of the sign-off**
     - **112.52**
     - **110.31**

The two reports agree within 0.1 mW in every part but the read-data path.
The simulator's SRAM models drive ``dout`` unknown between reads, and a
change through an unknown value is not counted as a toggle, so the project's
report reads the ``dout`` nets and the buffers behind them about 2.2 mW low.
Use the sign-off figure for the workload total.

The idle figures come from the project's power report alone. The engine is
stopped after reset, no sample is offered, the ring carries no frame,
``clk`` runs at 100 MHz and ``ring_clk`` at 20 MHz. The window is 4,000
``clk`` cycles from 3 us on.

.. list-table:: Idle power of the base, project's power report, in mW (estimate)
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Idle
   * - SRAM clock pins (16)
     - 40.81
   * - Memory output flops
     - 2.04
   * - Clock tree and clock gates
     - 4.79
   * - ``u_reg_bridge``
     - 0.16
   * - ``u_ring_node``
     - 0.05
   * - Other cells
     - 0.01
   * - Every other part
     - 0.00
   * - Leakage
     - 0.13
   * - **Liberty power**
     - **47.99**
   * - SRAM allowance
     - 24.00
   * - **Figure with the allowance**
     - **71.99**

At idle the unit clock gates are closed, and what remains is the free clock:
the SRAM pins, the 512 output flops of the wrappers and the tree that feeds
them. Of the idle tree's 4.79 mW, about 4.4 mW drives the output flops and
the SRAM pins (shared by sink count, estimate).

The parts are formed as follows. The SRAM rows hold the macros' own Liberty
power, which is internal power on the clock pins and switching power on
``dout``. The clock tree is every buffer, inverter and clock gate reached from
the ``clk`` and ``ring_clk`` ports through buffers, inverters and clock gates,
which gives the sign-off's clock group exactly (10.46 mW in run s24). Cells
whose instance names start with a memory wrapper, a unit or ``spare_`` go to
that part. The datapath units are flattened in synthesis, so their gates and
the repair buffers have no unit in their names. Each of them goes to the unit
of the registers that its outputs reach, or else of those that feed it, so a
gate between two units is counted with the unit it feeds.

SRAM allowance
--------------

The sign-off adds 3 mW for every macro (``[power] macro_mw`` in the level's
limits) on top of the macro's Liberty power, both in the power figure and in
the static drop analysis. The 24 mW of the eight macros has no activity
behind it, so no clock gate removes it, and it is the same at idle as in the
workload. Note that a limit on one macro read through the sign-off can never
pass below 3 mW, and an idle figure read through the sign-off can never fall
below 24 mW. The project's two power checks therefore judge Liberty power
without the allowance, from a power report of their own.

Power checks
------------

Both checks read the final layout with the sign-off corner's Liberty, the
hand-off SPEF at tt and the functional constraints. Activity is simulated on
the final netlist with the kit's cell models and the quiet SRAM models, and
every pin of the layout must take the simulated activity. A pin on a clock
tree keeps the clock's own rate, so its simulated rate must match it within
1 %.

.. list-table:: Power checks
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - Rule
     - Base
   * - ``power-idle``
     - Liberty power of the idle run at most 5 mW
     - 47.99 mW, fails
   * - ``power-macros``
     - Liberty power of each SRAM at most 1.10 times the power of its
       requests, plus its leakage, in the workload
     - 8 of 8 fail
   * - ``power-base-cases``
     - both checks must fail on the base, each on its own verdict
     - passes

A request is a cycle in which a port's select (``csb0``, ``csb1``) is low at
the rising edge. The check counts the time each select spends low in the
window and divides it by the clock period, because a select changes only just
after a rising edge. The energy of a request is the rise and fall energy of
the port's clock pin, in the internal power group that applies while its
select is low: 27.62 pJ on a 512x32 port and 19.18 pJ on a 256x32 port. The
check fails if any other SRAM pin carries internal power, since it would not
be counted.

.. list-table:: SRAM check on the base, workload from 2 us to 1,198.9 us (estimate)
   :header-rows: 1
   :widths: 24 13 13 14 14 10 12

   * - SRAM
     - Requests, port 0
     - Requests, port 1
     - Expected mW
     - Liberty mW
     - Ratio
     - Verdict
   * - ``u_avg_mem0``
     - 3,072
     - 24,576
     - 0.656
     - 5.541
     - 8.66
     - FAIL
   * - ``u_avg_mem1``
     - 3,072
     - 24,576
     - 0.656
     - 5.541
     - 8.66
     - FAIL
   * - ``u_cap_mem0``
     - 26,112
     - 48,960
     - 1.750
     - 5.541
     - 3.19
     - FAIL
   * - ``u_cap_mem1``
     - 26,112
     - 48,960
     - 1.750
     - 5.541
     - 3.19
     - FAIL
   * - ``u_ref_mem0``
     - 0
     - 0
     - 0.010
     - 3.845
     - no requests
     - FAIL
   * - ``u_ref_mem1``
     - 128
     - 49,152
     - 0.799
     - 3.845
     - 4.86
     - FAIL
   * - ``u_result_mem``
     - 1,536
     - 1,536
     - 0.089
     - 5.541
     - 77.92
     - FAIL
   * - ``u_twiddle_mem``
     - 25,092
     - 24,576
     - 1.164
     - 5.541
     - 4.82
     - FAIL

The expected power is the request power plus the SRAM's leakage, and the
ratio is the SRAM's Liberty power less its leakage over the request power.
The requests of the sixteen ports add up to 6.75 mW over the whole run. Over
the rounds alone, from 196 us on, the same requests give 8.1 mW.

You run the checks on a level by naming its build folder, for example
``make power-idle POWER_LEVEL_BUILD=build/g100``, and ``power-macros`` and
``power-breakdown`` in the same way. ``POWER_LEVEL`` names the level's design
and limits (``mitosis_cre_100`` by default). The results are written to
``build/g100/power``. ``make lp-power-idle lp-power-macros`` run the checks on
revision B in ``build/lp``. ``make power-report-case`` halves the clock's
simulated rate in the idle activity, and the report must refuse it.

Note these limits of the checks:

- The read-data path from ``dout`` reads low in the project's report, as
  described above, so the SRAM check does not see the SRAMs' own ``dout``
  switching (0.01 to 0.02 mW an SRAM in run s24), which makes it slightly
  lenient.
- The idle run starts registers without reset at random values, and about
  15,900 nets stay unknown in the window. None of them toggles, so their
  duty only moves leakage.
- The idle limit and the SRAM margin are the project's own. They are not
  limits of the specification.


Revision B of the grade
=======================

Revision B (release 1.5, level ``mitosis_cre_100_lp``) is an all-layer
revision of the 100 MHz grade. It has the function of the 1.4 change, cycle
for cycle at every port, with the CLEAR rule of release 1.4 written into its
RTL, and it clocks each SRAM port only in the cycles that use it. Release 1.6
rebuilds it with the stop and the ring node's held response mended (section
Mends of release 1.6), where its function departs from the 1.4 change. Its clocks,
modes, ports, pins, pin order, outline, macro positions, port budgets and
spare cells are those of the base. A top can swap it for the base or the
change.

Memory clock gates
------------------

Each memory wrapper has four clock gates, one for each macro port and one
for each port's output flops. The macro's gate passes the rising edge at
which the macro samples a request, and no other. The output flops' gate
passes the edge after it, at which the read data is captured.

.. list-table:: Gates of one wrapper
   :header-rows: 1
   :widths: 22 18 30 30

   * - Instance
     - Clocks
     - Enable in cycle t
     - In shift (scan_en = 1)
   * - ``u_clk0_gate``, ``u_clk1_gate``
     - Macro pin clk0, clk1 (sky130), A_CLK, B_CLK (IHP)
     - en0, en1 of cycle t, so the edge that ends cycle t samples the request
     - Closed, no edge
   * - ``u_rdata0_gate``, ``u_rdata1_gate``
     - The port's 32 output flops
     - en0, en1 of cycle t-1, from the wrapper's flops ``en0_last`` and
       ``en1_last`` on the free clock
     - Open, every edge

A read requested in cycle t is sampled at the end of cycle t, the macro drives
its data after the falling edge in cycle t+1, and the output flops take it at
the end of cycle t+1, so the units see it in cycle t+2 as before. In the
released levels the output flops load on every edge, so read data is valid
in cycle t+2 only. In revision B it is held until the port's next request.
The units read it only in cycle t+2, so nothing changes at the ports.

The macro gates are plain latch gates (sky130_fd_sc_hd__dlclkp_1, on IHP
sg13g2_lgcp_1) behind the wrapper ``mem_clock_gate``, whose enable is closed
while scan_en is 1. A test enable would pass every edge during a shift, and
the macro would then sample whatever request the shifting flops happen to
hold, which can write a table. The output gates are the units' gate
(``clock_gate``, sdlclkp_1 or sg13g2_slgcp_1) with scan_en as the test
enable, because the output flops and ``en0_last`` and ``en1_last`` sit on
the scan chains like every other flop and must shift. In capture
(scan_mode = 1, scan_en = 0) every gate follows its enable.

A write also passes its edge to the output flops one cycle later. Their
contents are then undefined, as before, and no unit reads them.

Expected power
--------------

The figures below are derived from the base's (section Power), with the
SRAM clock pins replaced by the power of the requests counted there. The
workload starts from run s24. All of them are estimates.

.. list-table:: Expected power of revision B, in mW (estimate)
   :header-rows: 1
   :widths: 34 12 14 10 12

   * - Part
     - Workload, base
     - Workload, revision B
     - Idle, base
     - Idle, revision B
   * - SRAM clock pins
     - 40.81
     - 6.75
     - 40.81
     - 0.00
   * - Memory output flops
     - 2.22
     - 0.42
     - 2.04
     - 0.00
   * - Clock tree and clock gates
     - 10.46
     - 6.84
     - 4.79
     - 0.86
   * - Request flops of the 16 gates
     - 0.00
     - 0.20
     - 0.00
     - 0.20
   * - Every other part
     - 35.03
     - 35.03
     - 0.35
     - 0.35
   * - **Liberty power**
     - **88.52**
     - **49.2**
     - **47.99**
     - **1.4**
   * - SRAM allowance
     - 24.00
     - 24.00
     - 24.00
     - 24.00
   * - **Figure with the allowance**
     - **112.52**
     - **73.2**
     - **71.99**
     - **25.4**

The rows are derived as follows:

- The output flops are clocked at the ports' mean request share, 16.1 % of
  the cycles, because a write opens their gate as a read does.
- About 4.4 mW of the base's ungated tree drives the 512 output flops and the
  16 SRAM pins. Revision B replaces those 528 sinks with 32 gates. At the rate
  of the units' gates today (9.4 uW of tree and about 4 uW of cell for each
  gate) and with the branches below the new gates clocked at the request
  share, the tree keeps about 0.75 mW of it in the workload and 0.44 mW at
  idle.
- Each gate needs its port's request of the cycle before, held in a flop on
  the free clock. The 16 flops draw about 0.2 mW with their share of the tree.

Note that the idle figure of revision B rests on the tree builder treating
the new gates as the sinks. If it kept the leaf buffers of the output flops
ahead of their gates, the idle Liberty power would be about 5.3 mW and the
idle check would fail.

About 73 mW in the workload is within reach, against the goal of 85 mW. The
requests need only 6.75 mW of the 40.81 mW that the clock pins draw today,
and gating the output flops also takes most of their tree with it. If every
tree saving failed, the workload would still read about 77 mW. The largest
parts that remain are the correlator (26.8 mW) and the SRAM allowance
(24 mW), which no gate removes.


Mends of release 1.6
--------------------

Two faults of the shared ingress and ring node are mended in revision B by a
patch that applies after the gating patch. The levels of releases 1.0 to 1.4
are not rebuilt and keep both.

- The ingress takes samples from the port register and the skid buffer
  whether ``running`` is 1 or not, and keeps the skid buffer and the burst
  state across the stop. Samples that the port transferred after ``running``
  was cleared, or that waited in the skid buffer, are therefore framed,
  checked, counted and stored. The released ingress took them only while
  ``running`` was 1 and emptied the skid buffer at the stop, so a burst that
  one of them completed never gave its words, and a mismatch or a discard
  among them was never taken.
- The ring node starts a core request only while no response is held, and
  drops a held response only when its own frame takes it, or at a reset. The
  released node started a request for any core-side frame while no request
  was in flight and dropped the held response for it, so two frames that
  passed the node in turn dropped each other's response on every pass and
  were never served.

Neither mend changes an answer, a count or a result word where no sample is
transferred after the stop or waits in the skid buffer at the stop, and one
core-side frame is in flight at a time. The result streams of revision B's
final netlist equal those of the 1.4 change's in the project's stream
comparison (run s31).

Layout of revision B
--------------------

Revision B is placed and routed anew from its synthesized netlist with the
grade's outline, pins, macro positions, grid and spare stage. Three steps act
only where they find memory gates or the cells they rebuild, and a fourth,
the output hold step below, only where a level's settings name outputs, so
every other level comes out as released.

- The floorplan fixes each memory gate beside its macro clock pin, found by
  query as the address drivers are. All 16 sit 5.9 to 9.3 um from their pins.
- The tree is built with the memory gates off the clock. With them on it,
  the tree builder balanced each gate's input against the time behind the
  gate and made every register 0.6 to 0.8 ns later at ss. Each gate is then
  hung on the input of a tree buffer through a clkbuf_16 at the tap and a
  clkbuf_8 at the gate, on the tap that puts its macro pin at the registers'
  mean arrival, because the half-cycle read and the address setup depend on
  that arrival as before. Where memory gates exist the tree uses clusters of
  28 sinks, which keep the correlator's gate in the core's middle on the
  placement of release 1.6 (run record b11). The size depends on the
  placement, so it is checked again at the tree stage whenever the placement
  moves.
- In shift the memory gates are closed by case analysis, so their macro pins
  carry no clock. The placement stage's constraint check accepts, in a mode,
  macro clock pins that the mode holds at a constant, those macros' inputs,
  and endpoints that only their outputs reach, and still fails a register
  whose clock is stopped.

Synthesis builds most capture data inputs' load muxes of revision B as
a22o_1 (28 of 29 in release 1.6), which takes 0.33 ns at ss against 0.19 ns
for the inverter and o21ai_1 of the others, and leaves no window between setup
at ss and hold at ff. The placement stage rebuilds each as an inverter of the
input, an inverter of its select, a nand2 of the other pair and an o21ai_1, so
every capture input has the same path. The final netlist is proved equal to
the RTL.

The port budgets count from the sign-off's reference register, the register
nearest the mean clock arrival. On the layout of release 1.5 it was a read
data flop behind a memory output gate (``u_cap_mem1/rdata1_reg[23]``), whose
clock runs a long path of its own, with 0.13 ns between its early and late
arrival at ff. The flow's timer checks an output's hold against that
register's late arrival less the shared part of the clock path, and the
sign-off's timer against its early arrival, so the two read ``cap_ready``'s
hold 64 ps apart on that layout, and the flow read +0.042 ns where the base
reads +0.093 ns (run record h01). The ECO stage therefore has an output hold
step, set only in revision B's own settings file: every output whose ff hold
reads under 0.08 ns on the flow's timing gets one buf_1 ahead of its port
buffer. On the layout of release 1.6 it finds ``cap_ready`` alone, at
+0.064 ns (run record b11).

.. list-table:: Revision B against the base, at sign-off (estimates where power or SRAMs enter)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (run s24)
     - Revision B (run s33)
   * - Setup slack, func at ss
     - +0.049 ns
     - +0.076 ns
   * - Hold slack at ff
     - +0.043 ns
     - +0.061 ns
   * - Setup slack, shift at ss
     - +2.277 ns
     - +2.372 ns
   * - Recovery slack, shift at ss (``rst_n``)
     - +1.324 ns
     - +2.431 ns
   * - Mean clock latency at ss
     - 3.764 ns
     - 3.761 ns
   * - Clock skew, port skew
     - 0.383 ns, 0.197 ns
     - 0.426 ns, 0.224 ns
   * - Cells, synthesized and placed
     - 41,657 and 49,559
     - 41,679 and 50,040
   * - Utilization
     - 46.89 %
     - 46.75 %
   * - Workload power with the allowance
     - 112.5 mW
     - 75.06 mW
   * - Static IR drop
     - 0.29 % (5.3 mV)
     - 0.24 % (4.3 mV)

The workload figure of 75.06 mW (run s33) lies about 2 mW above the estimate
of about 73 mW above. The project's own report on the same layout reads
72.97 mW with the allowance, with the SRAM clock pins at 6.75 mW as estimated
and the clock tree at 9.50 mW against the 6.84 mW estimated, because the 32
buffers that hang the gates on the tree and their wire stay on the free
clock. At idle the report reads 3.74 mW of Liberty power, of which 3.32 mW is
the tree, against the 1.4 mW estimated for the same reason.
