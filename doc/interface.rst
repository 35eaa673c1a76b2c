======================
Mitosis-CRE interface
======================

This document gives everything that you can observe at the ports and registers
of ``mitosis_cre`` in releases 1.0 to 1.6. It is complete enough to verify the
block from. Release 1.1 adds the FIRST_ERROR register to release 1.0 and
changes nothing else. The 100 MHz grade of releases 1.2 to 1.4 has the ports
and registers of release 1.1. Release 1.4 adds a change of the grade, the
level ``mitosis_cre_100_meco``, in which a CLEAR also clears DISCARD_COUNT and
BURST_COUNT (section Counters). Release 1.5 adds revision B of the grade, the
level ``mitosis_cre_100_lp``, whose ports, registers and answers are those of
the release 1.4 change. Release 1.6 rebuilds revision B with two rules mended,
for the samples that the capture port transfers as the engine stops (section
Framing) and for the response that the ring node holds for a core-side frame
(section Frames). The levels of releases 1.0 to 1.4 are not rebuilt and keep
the old rules, as revision B did in release 1.5, and this document gives both.
The register tables name the release of each register and of the CLEAR rule,
and where this document says "the release 1.4 change", revision B behaves the
same. The arithmetic behind the results, the clock crossings and the reset
lengths are derived in the *Mitosis-CRE specification*.

A transfer on a valid/ready port happens at a rising clock edge where valid and
ready are both 1. Each output port is driven from a flop and changes only at a
rising edge of its clock.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 11 8 41

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - South
     - Core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - South
     - Core reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     -
     - South
     - Ring clock, 20 MHz, asynchronous to clk
   * - ``ring_rst_n``
     - in
     - 1
     -
     - South
     - Ring reset, active low, asynchronous
   * - ``cap_valid``
     - in
     - 1
     - clk
     - West
     - Capture sample offered
   * - ``cap_ready``
     - out
     - 1
     - clk
     - West
     - Capture sample accepted
   * - ``cap_data``
     - in
     - 29
     - clk
     - West
     - Capture sample
   * - ``res_valid``
     - out
     - 1
     - clk
     - East
     - Result word offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - East
     - Result word accepted
   * - ``res_data``
     - out
     - 32
     - clk
     - East
     - Result word
   * - ``res_index``
     - out
     - 9
     - clk
     - East
     - Result index, chain * 16 + group
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_served``,
       ``ring_in_error``
     - in
     - 1 each
     - ring_clk
     - South
     - Incoming frame flags
   * - ``ring_in_addr``
     - in
     - 16
     - ring_clk
     - South
     - Incoming frame address
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - South
     - Incoming frame data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_served``,
       ``ring_out_error``
     - out
     - 1 each
     - ring_clk
     - South
     - Outgoing frame flags
   * - ``ring_out_addr``
     - out
     - 16
     - ring_clk
     - South
     - Outgoing frame address
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - South
     - Outgoing frame data
   * - ``scan_en``
     - in
     - 1
     -
     - West
     - Scan shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     - West
     - Test mode, takes both resets straight from their pins
   * - ``scan_in``
     - in
     - 8
     -
     - West
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - West
     - Scan chain outputs, 0 in functional operation

In functional operation scan_en and scan_mode must be held at 0. Either
clock may run slower than rated, provided a ring_clk period lasts at least
four clk periods.


Normal operation
================

You bring the block up as follows:

#. Release both resets after holding them for at least 8 ring_clk cycles with
   both clocks running.
#. Check that STATUS.CORE_RESET is 0 and STATUS.IDLE is 1.
#. Write the reference sequences to REF_TABLE and the twiddles to TWIDDLE.
#. Write BURST_LEN, WIN_OFFSET and MODE.
#. Write CTRL with ENABLE = 1, and CLEAR = 1 if the averages must start over.
#. Let the front-end replay the bursts and take the results from the result
   port.

At the level of release 1.4 the CLEAR in step 5 also sets DISCARD_COUNT and
BURST_COUNT to 0.

To change the configuration or a table, write CTRL with ENABLE = 0, wait for
CORE_STATUS to show RUNNING = 0 and IDLE = 1, make the changes and enable the
engine again.


Capture port
============

.. list-table:: cap_data
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Format
   * - [28:24]
     - chain
     - Chain index, 0 to 31
   * - [23:12]
     - I
     - Two's complement
   * - [11:0]
     - Q
     - Two's complement

The sender may raise and drop cap_valid at any time, so gaps between samples are
allowed. cap_ready may fall while cap_valid is 1, and no transfer happens then.
cap_ready is 0 while the core is in reset and while the engine is stopped. While
the engine runs it is 1 unless both capture buffers are busy. With the core idle
and a legal configuration, cap_ready rises at the fifth rising clk edge after
the ring_clk edge that takes the write of ENABLE = 1, or the sixth when a
synchronizer takes its third edge.

The 100 MHz grade registers the capture inputs differently inside the block
from release 1.3 on, and its capture port behaves exactly as described here:
the same transfers, the same cap_ready sequence, cycle for cycle.

Framing
-------

A burst is BURST_LEN consecutive accepted samples. The chain index of its first
sample names the burst. A sample with another index sets CHAIN_ERROR and is
still used as part of the burst. Each complete burst increments BURST_COUNT
and gives one set of 16 result words. Chains may come in any order, and a chain
may come twice in a row. A sample is checked and counted when the ingress takes
it in, which can be long after its transfer while it waits in the skid buffer
behind two busy capture buffers.

At each start the ingress either takes the first sample as sample 0 or
searches for a burst boundary:

.. list-table:: Framing at start
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - First burst
   * - MODE.ALIGNED = 1, and ENABLE was seen at 0 or the engine has started
       since the last core reset
     - The first sample accepted after the start is sample 0
   * - MODE.ALIGNED = 0, or a start with ENABLE held at 1 across a core reset
     - Samples are accepted and discarded until one has a chain index that
       differs from the previous discarded sample. That sample is sample 0.
       The first sample is always discarded.

DISCARD_COUNT gives the number of discarded samples since the last start, or
since the last CLEAR at the level of release 1.4. A stream of one chain is not
framed by the search, so it needs ALIGNED = 1 and a start that software makes
itself (ENABLE written from 0 to 1). ENABLE counts as seen at 0 if the core
samples it at 0 at a rising clk edge after it leaves reset, which it does
whenever ENABLE is still 0 at the fourth rising clk edge after rst_n rises.

When ENABLE is cleared, the capture port can still transfer a sample at each
rising clk edge up to the fourth after the ring_clk edge that takes the CTRL
write, or the fifth when a synchronizer takes its third edge. cap_ready is 0
from that edge on. In revision B of release 1.6, every sample transferred up
to then, including those that wait in the skid buffer, is framed, checked,
counted and stored as usual. A burst that such a sample completes is
counted and gives its result words. The burst that is still unfinished after
the last of them is dropped without a result. Complete bursts still give
their results.

At the levels of releases 1.0 to 1.5, the samples transferred at the last two
of those edges and the samples that wait in the skid buffer are lost without
being framed, checked or counted. A burst that one of them would complete
gives no words and is not counted, a mismatch among them does not set
CHAIN_ERROR, and a sample that the search would discard is not counted in
DISCARD_COUNT.


Result port
===========

.. list-table:: Result word
   :header-rows: 1
   :widths: 25 20 55

   * - Port and bits
     - Field
     - Meaning
   * - res_data[31:16]
     - gain
     - Unsigned, about 1.6468 * \|Y\| / 16
   * - res_data[15:0]
     - phase
     - A full turn is 65536
   * - res_index[8:0]
     - index
     - chain * 16 + group

Once res_valid is 1, it stays 1 with res_data and res_index stable until the
transfer. The only exception is a core reset, which withdraws the word. A
chain's 16 words are sent in group order 0 to 15, and chains are sent in the
order in which their bursts complete the pipeline, which is the order in which
they were captured. res_ready may be held low for any time. The stall then
reaches back to the capture port, and no word is lost, repeated or reordered.
The exact values are given in the *Mitosis-CRE specification*, section
Arithmetic.


Register ring
=============

Frames
------

The ring carries one frame per ring_clk cycle. Each frame that enters on
ring_in_* leaves on ring_out_* one ring_clk cycle later, whether it is valid or
not. The block never stalls the ring.

A frame is for this block when valid = 1, served = 0 and addr[15:12] equals
RING_ID. Any other frame leaves unchanged. The master sends new frames with
served = 0 and error = 0.

When the block serves a frame, it sets served = 1 and sets error to the answer.
For a read, data carries the read value. For a write, data leaves unchanged.
valid, write and addr always leave unchanged.

Frames with addr[11:0] below 0x100 are served in the same pass. Higher
addresses need the core, and the ring node holds one outstanding request to
it. A frame for a core-side address is handled as follows:

.. list-table:: Core-side frames
   :header-rows: 1
   :widths: 50 50

   * - State of the ring node
     - Outcome
   * - The ring node sees the core in reset
     - The frame is served with error = 1, no request is started and a held
       response is dropped
   * - Otherwise, a finished response is held for the same addr, the same write flag and,
       for a write, the same data
     - The frame is served with the held data and error, and the response is
       dropped
   * - Otherwise, a response is held for another frame, or a request is
       outstanding
     - The frame leaves unserved
   * - Otherwise
     - A request starts with this frame's address, write flag and data. The
       frame leaves unserved.

A request is outstanding, and STATUS.REQ_BUSY reads 1, from the ring_clk edge
at which it starts until the core's acknowledge has returned to 0, a few
ring_clk cycles after its response is held. A held response is dropped only
when its own frame takes it, or at a reset.

At the levels of releases 1.0 to 1.5, a core-side frame that arrives while no
request is outstanding starts a request even while a response is held for
another frame, and that response is dropped. Two core-side frames that pass
the node in turn can then drop each other's response on every pass, so that
neither is ever served. At those levels keep one core-side frame in flight at
a time.

The master must send a frame that comes back valid and unserved again. A write
is performed once for each request, when the request reaches the core. At the
rated clocks, the response of a core-side access is held at most 6 ring_clk
cycles after the pass that starts the request, and the frame is served at its
next pass.

Registers
---------

Bits outside the listed fields must be written 0, and their read value is not
specified. Addresses are word addresses in addr[11:0].

.. list-table:: Ring-side registers
   :header-rows: 1
   :widths: 9 14 8 9 9 51

   * - Addr
     - Name
     - Access
     - Reset
     - Release
     - Fields
   * - 0x000
     - CTRL
     - rw
     - 0
     - 1.0
     - [0] ENABLE, [8] CLEAR, [9] ERR_CLEAR
   * - 0x001
     - STATUS
     - ro
     -
     - 1.0
     - [0] IDLE, [1] CORE_RESET, [2] REQ_BUSY
   * - 0x002
     - BURST_LEN
     - rw
     - none
     - 1.0
     - [9:0] burst length, legal 288 to 512
   * - 0x003
     - WIN_OFFSET
     - rw
     - none
     - 1.0
     - [7:0] window offset, legal 0 to BURST_LEN - 287
   * - 0x004
     - MODE
     - rw
     - none
     - 1.0
     - [1:0] REF_SEL, [7:4] CORR_SHIFT, [10:8] AVG_SHIFT, [12] ALIGNED

.. list-table:: Ring-side fields
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ENABLE
     - 1 runs the engine. It takes bit 0 of each CTRL write, so write CLEAR
       or ERR_CLEAR together with ENABLE = 1 to keep the engine running.
   * - CLEAR
     - Writing 1 marks all chains fresh and all peak entries invalid. From
       release 1.4, at the level ``mitosis_cre_100_meco``, it also clears
       DISCARD_COUNT and BURST_COUNT. Reads 0.
   * - ERR_CLEAR
     - Writing 1 clears CHAIN_ERROR, CONFIG_ERROR, TABLE_ERROR and
       FIRST_ERROR. Reads 0.
   * - IDLE
     - The core is idle, synchronized to ring_clk. Valid while CORE_RESET
       is 0. While the framing search discards samples, IDLE may read 0 or 1.
   * - CORE_RESET
     - The core is in reset, synchronized to ring_clk
   * - REQ_BUSY
     - A core request is outstanding (section Frames)
   * - REF_SEL
     - Reference sequence used by the correlator, 0 to 3
   * - CORR_SHIFT
     - Right shift of the correlator sums before saturation to 16 bits
   * - AVG_SHIFT
     - Right shift of the averaging difference, weight 2^-AVG_SHIFT
   * - ALIGNED
     - 1 takes the first sample after a start as sample 0

BURST_LEN, WIN_OFFSET and MODE have no reset and read as unknown until written.
The core copies them when the engine starts and checks the pair BURST_LEN and
WIN_OFFSET then.

.. list-table:: Core-side registers and tables
   :header-rows: 1
   :widths: 15 16 8 9 52

   * - Addr
     - Name
     - Access
     - Release
     - Fields
   * - 0x100
     - CORE_STATUS
     - ro
     - 1.0
     - [0] RUNNING, [1] IDLE, [2] CHAIN_ERROR, [3] CONFIG_ERROR,
       [4] TABLE_ERROR
   * - 0x101
     - DISCARD_COUNT
     - ro
     - 1.0, CLEAR 1.4
     - [15:0] samples discarded by the framing search since the last start,
       or since the last CLEAR in release 1.4, saturating at 0xFFFF
   * - 0x102
     - BURST_COUNT
     - ro
     - 1.0, CLEAR 1.4
     - [15:0] complete bursts since core reset, or since the last CLEAR in
       release 1.4, wrapping
   * - 0x103
     - FIRST_ERROR
     - ro
     - 1.1
     - [4:0] chain index of the burst, [12:8] chain index that the
       mismatching sample carried, [31] VALID
   * - 0x400 to 0x5FF
     - REF_TABLE
     - rw
     - 1.0
     - Sequence addr[8:7], word addr[6:0] holding samples 2w and 2w + 1
   * - 0x800 to 0x9FF
     - TWIDDLE
     - rw
     - 1.0
     - Word g * 32 + t at addr[8:0]
   * - 0xC00 to 0xC1F
     - PEAK_TABLE
     - ro
     - 1.0
     - Chain addr[4:0]: [31] valid, [12:8] tap, [7:0] frac

CHAIN_ERROR, CONFIG_ERROR and TABLE_ERROR are sticky until ERR_CLEAR or core
reset. After a core reset with ENABLE at 0, CORE_STATUS reads RUNNING = 0 and
IDLE = 1 with no error set, both counters read 0 and FIRST_ERROR reads 0.
In release 1.0, address 0x103 is not listed and is answered with error = 1.

Counters
--------

DISCARD_COUNT and BURST_COUNT count in the core and are read through a
core-side access.

.. list-table:: Counter rules
   :header-rows: 1
   :widths: 18 30 26 26

   * - Counter
     - Counts
     - Cleared in releases 1.0 to 1.3 and the 1.4 base
     - Cleared in the release 1.4 change and revision B
   * - DISCARD_COUNT
     - Each sample that the framing search discards, saturating at 0xFFFF
     - Core reset, each start
     - Core reset, each start, CLEAR
   * - BURST_COUNT
     - Each complete burst, wrapping after 0xFFFF
     - Core reset
     - Core reset, CLEAR

In the release 1.4 change a CLEAR clears both counters in the clk cycle in
which it reaches the core and marks the chains fresh. A sample discarded or a
burst completed in that same cycle is not counted, so the counter reads 0,
and the burst still gives its result words. Anything counted after that cycle
counts from 0. The CLEAR acts whether the engine runs, drains or is stopped
and idle. In the other releases and in the base, a CLEAR leaves both counters
as they are.

First error
-----------

FIRST_ERROR tells you which burst and which chain index caused CHAIN_ERROR.
When a sample sets CHAIN_ERROR while CHAIN_ERROR is 0, FIRST_ERROR takes the
chain index of the burst (the index of the burst's first sample) and the index
that the sample carried, in the same clk cycle in which CHAIN_ERROR is set.
VALID is CHAIN_ERROR itself, so the two always read alike. Later mismatches
leave FIRST_ERROR unchanged until ERR_CLEAR or a core reset clears both. While
VALID is 0, the whole register reads 0.

Only accepted samples are checked, from the second sample of each burst on.
Samples discarded by the framing search and the first sample of a burst never
set CHAIN_ERROR.

.. list-table:: Table words
   :header-rows: 1
   :widths: 18 82

   * - Table
     - Word
   * - REF_TABLE
     - [31:24] I and [23:16] Q of the odd sample, [15:8] I and [7:0] Q of the
       even sample, all signed 8-bit
   * - TWIDDLE
     - [31:16] C and [15:0] S, signed 16-bit in Q1.14, W[g][t] = C + jS
   * - PEAK_TABLE
     - Strongest tap and its offset in 1/256 tap (signed, positive toward
       higher taps). tap and frac are not specified while valid is 0.

Error answers
-------------

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Access
     - error
     - Effect
   * - Any access not listed below
     - 0
     - Performed
   * - Write to BURST_LEN, WIN_OFFSET or MODE while CTRL.ENABLE is 1
     - 1
     - Field unchanged
   * - REF_TABLE or TWIDDLE read or write unless RUNNING = 0 and IDLE = 1
     - 1
     - Nothing changed, TABLE_ERROR set
   * - Write to a read-only register or table
     - 1
     - Nothing changed
   * - Address in the block's space that is not listed
     - 1
     - Nothing changed
   * - Core-side address while the ring node sees the core in reset
     - 1
     - Nothing changed

An unlisted or read-only address above 0x0FF may be answered in the frame's
first pass or after the master sends it again. Which one is free.

An illegal BURST_LEN and WIN_OFFSET pair is not refused at the write. It sets
CONFIG_ERROR when the engine starts, and the engine stays stopped.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two core-side frames on the ring at once
     - One is served first and the order is free. The other leaves unserved
       while the first one's request is outstanding or its response is held,
       and then starts its own request at a later pass. Each access is
       performed once. At the levels of releases 1.0 to 1.5, the second
       frame drops a response held for the first and starts its own request,
       so the first frame's access is repeated when it is sent again, and two
       frames that pass in turn can keep each other from ever being served
       (section Frames).
   * - Ring-side and core-side frames together
     - Independent. Ring-side frames are served in their pass while a core
       request is in flight.
   * - Table write while the engine runs or drains
     - Refused with error = 1 and TABLE_ERROR. The table and the result stream
       are unchanged.
   * - Table write in flight while ENABLE is set
     - The write is either performed before the engine starts or refused with
       TABLE_ERROR. Which one is free.
   * - The two ports of each memory
     - Do not meet on one address in one cycle, by construction. The ring's
       table port is used only while the engine is stopped and idle.
   * - Back-pressure on the result port
     - The word is held. The pipeline stops behind it up to the capture port,
       where cap_ready falls. Nothing is lost, and the round takes longer by
       the stall.
   * - A chain that comes twice in a row
     - Both bursts are accepted. The second burst's folds wait until the first
       burst's peak and DFT have read the taps, so the first burst's words are
       computed from the first burst alone and sent first. The second burst's
       words come from the average of both.
   * - CLEAR while a chain is being folded
     - Each burst is folded entirely fresh or entirely averaged. A burst whose
       first fold starts after the CLEAR reaches the core is fresh. For a CLEAR
       that reaches the core during a burst's folds, the next burst of that
       chain is fresh. A peak entry written after the CLEAR is valid.
   * - Configuration write while ENABLE is 1
     - Refused with error = 1, field unchanged
   * - Configuration write while ENABLE is 0 and the engine still drains
     - Accepted. It takes effect at the next start.
   * - ENABLE cleared and set again before the core is idle
     - The engine stops, drains and starts again from idle with the new
       configuration. A low time of one ring_clk cycle is always seen.
   * - A mismatching sample in the clk cycle in which ERR_CLEAR reaches the
       core
     - The mismatch wins. CHAIN_ERROR stays 1, and FIRST_ERROR holds this
       mismatch with VALID = 1, whether or not it held an earlier one.
   * - A burst that completes, or a sample that the search discards, in the
       clk cycle in which CLEAR reaches the core (release 1.4 change)
     - The CLEAR wins. BURST_COUNT or DISCARD_COUNT reads 0 after it, and
       the burst's words are still sent, folded fresh.
   * - ENABLE set and CLEAR written in one CTRL write (release 1.4 change)
     - Both counters count from 0 after the later of the start and the
       CLEAR to reach the core.
   * - A mismatching sample in the first clk cycle after the core reset ends
     - Cannot happen. After a core reset the engine is stopped, and no sample
       is accepted before it starts. The first sample after a start opens a
       burst or is discarded, so it is never checked. FIRST_ERROR reads 0
       until a later mismatch.
   * - A FIRST_ERROR or CORE_STATUS read whose core access falls in the clk
       cycle in which a mismatch is taken
     - The read returns the value from before the mismatch. The next read
       returns the new value. A read of either register never shows
       CHAIN_ERROR and VALID apart.
   * - ENABLE cleared in the middle of a burst
     - In revision B of release 1.6 every sample that the port transferred
       is checked, and a mismatch among them is taken as usual, even when
       CHAIN_ERROR is set after the stop. At the levels of releases 1.0 to
       1.5 the samples lost at the stop are not checked (section Framing).
       The dropped rest of the burst is not checked. FIRST_ERROR keeps its
       value across the stop and the next start.


Resets
======

Each reset pin must be held low for at least 8 ring_clk cycles (400 ns) with
both clocks running. The two resets may overlap in any way. With scan_mode = 0,
the block enters and leaves each reset on the second or third rising edge of
the domain's clock after the pin changes.

.. list-table:: Reset effects at the ports
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - Core reset
     - Ring reset
   * - Capture port
     - cap_ready is 0. Samples in the block are lost.
     - Engine disabled, as when ENABLE is cleared (section Framing)
   * - Result port
     - res_valid is 0. The word on offer and the queued words are lost.
     - Complete bursts still give their words.
   * - Ring
     - Frames pass. Core-side frames are served with error = 1.
     - ring_out_valid is 0, so frames that pass the block are lost
   * - Registers
     - Ring-side registers keep their values
     - CTRL is 0. Configuration fields keep their values.
   * - Core state
     - Counters, sticky errors and FIRST_ERROR cleared, all chains fresh,
       peak entries invalid, tables kept
     - Kept. The engine drains.

A core-side request that is in flight when either reset starts is dropped. The
access may or may not have been performed, and its frame is answered later as a
new access. An answer that the core gave before its reset started can still be
served until the ring node sees the core in reset, with the values from before
the reset. The master must also send again each frame that a ring reset lost,
because the block gives no answer for it.

Once the ring leaves reset, a frame for the block at the next ring_clk edge
leaves unchanged and unserved. Ring-side frames are served from the edge after
it, where STATUS still reads IDLE = 0 and CORE_RESET = 0, and core-side frames
from the edge after that. After the core leaves reset, core-side frames are
still answered with error = 1 until STATUS.CORE_RESET reads 0, which takes up
to 1 clk and 3 ring_clk cycles. cap_ready rises only when the engine has
started. With ENABLE set, it rises at the fifth rising clk edge after the edge
at which the core leaves reset, which is the seventh or eighth after rst_n
rises.

Neither reset causes a CLEAR or ERR_CLEAR. A CLEAR or ERR_CLEAR written while
the core is in reset, or in the last ring_clk cycle before a ring reset, may be
lost, or may act in the first clk cycles after the reset.
