Interface specification
=======================

dptun_rx receives one DisplayPort tunnel from the three receive lanes of an
asymmetric USB4 link. It restores tunnel order across the lanes, removes the
tunnel headers and delivers the main stream, the secondary data packets (SDPs)
and the recovered audio of up to four MST streams to the hub fabric. This page
specifies what you see at the ports and registers, fully enough to verify the
block from. The internal structure is in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Port
     - Kind
     - Behaviour
   * - ``clk_core``
     - clock
     - 1.25 GHz (0.8 ns). Every lane, stream, audio and SDP port is
       synchronous to its rising edge.
   * - ``hclk``
     - clock
     - 400 MHz (2.5 ns), asynchronous to ``clk_core``. The AHB port is
       synchronous to its rising edge.
   * - ``rst_core_n``
     - reset, low
     - Asserted asynchronously, released inside the block through a
       two-flop synchronizer on ``clk_core``. Resets the whole core domain.
   * - ``hresetn``
     - reset, low
     - Released synchronously to ``hclk`` by the system, as AMBA requires.
       Used directly, with an input budget like the AHB inputs. Resets the
       register bank.

In the ``shift`` test mode both clocks come from one tester source at 10 ns.

Ports
-----

West edge, north to south in this order, on M4 and M6:

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``laneN_valid`` (N = 0, 1, 2)
     - in
     - 1
     - Lane word valid. There is no ready: the block accepts every word.
   * - ``laneN_sop``, ``laneN_eop``
     - in
     - 1
     - First and last word of a tunnel packet. Ignored while
       ``laneN_valid`` is low.
   * - ``laneN_data``
     - in
     - 32
     - Lane word. Byte 0 is bits 7:0. Ignored while ``laneN_valid`` is
       low.
   * - ``strm_valid``, ``strm_ready``
     - out, in
     - 1
     - Stream egress handshake. A word moves when both are high.
   * - ``strm_data``
     - out
     - 128
     - Video payload, byte 0 in bits 7:0.
   * - ``strm_be``
     - out
     - 16
     - Byte enables. All ones except on the last word of a packet.
   * - ``strm_sop``, ``strm_eop``
     - out
     - 1
     - First and last word of a video packet.
   * - ``strm_id``
     - out
     - 2
     - MST stream of the packet.
   * - ``audS_valid``, ``audS_ready`` (S = 0 to 3)
     - out, in
     - 1
     - Audio egress handshake of stream S.
   * - ``audS_data``
     - out
     - 64
     - One channel pair: bits 31:0 channel 2p, bits 63:32 channel 2p+1.
   * - ``audS_pair``
     - out
     - 2
     - The pair number p (0 to 3). A frame leaves as pairs 0, 1, 2, 3.
   * - ``sdp_valid``, ``sdp_ready``
     - out, in
     - 1
     - SDP egress handshake.
   * - ``sdp_data``
     - out
     - 64
     - Header beat or data beat.
   * - ``sdp_sop``, ``sdp_eop``
     - out
     - 1
     - Header beat, and last data beat.
   * - ``sdp_id``
     - out
     - 2
     - MST stream of the SDP.

North edge:

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 32, 1
     - AHB-Lite slave inputs. ``hburst`` and ``hprot`` are not used.
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - AHB-Lite slave outputs. ``hresp`` is always OKAY (0) in release
       1.0 and signals ERROR from release 1.1 (see Registers).
   * - ``clk_core``, ``rst_core_n``, ``hclk``, ``hresetn``
     - in
     - 1
     - Clocks and resets.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Scan test controls. Both are 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chain ends, one pair per chain.
   * - ``mbist_en``, ``mbist_start``
     - in
     - 1
     - Memory BIST mode and start (asynchronous, synchronized inside).
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - BIST pass finished, and any macro failed.

Port timing budgets, counted from the mean clock arrival at the port
registers: lane inputs 360 ps; stream egress 320 ps; audio egress 400 ps; SDP
egress 440 ps; AHB 1.0 ns in and out. Each egress ready has the budget of its
interface's outputs. Lane inputs go straight into flops and every output comes
straight from a flop.

Tunnel packets
--------------

A tunnel packet on a lane is two header words followed by the payload,
``ceil(length / 4)`` words. ``laneN_sop`` marks the first header word and
``laneN_eop`` the last payload word. ``laneN_valid`` may drop inside a packet.
Unused bytes of the last word are ignored.

Transport header (word 0):

========= =========== ====================================================
Bits      Field       Rule
========= =========== ====================================================
31:24     hop_id      Must equal HOPID.
23:16     length      Payload bytes, sub-header included, 1 to 252.
15:12     pdf         Must be 1 (DisplayPort tunnel).
11:8      reserved    Must be 0.
7:0       hec         CRC-8 over bits 31:8.
========= =========== ====================================================

The HEC uses the polynomial x^8 + x^2 + x + 1, initial value 0, no final
inversion, over bytes 31:24, 23:16 and 15:8 in that order, most significant
bit first.

DP tunnel header (word 1):

========= =========== ====================================================
Bits      Field       Rule
========= =========== ====================================================
31:24     seq         Tunnel sequence number, modulo 256.
23:22     type        0 video, 1 SDP, 2 audio, 3 audio timestamp.
21:20     stream      MST stream. Must be enabled in STREAM_EN.
19:0      reserved    Must be 0.
========= =========== ====================================================

The length must be legal for the type:

========== ============================================================
Type       Legal length in bytes
========== ============================================================
video      1 to 252
SDP        16, 24, 32 or 40 (an 8-byte sub-header and 8, 16, 24 or 32
           data bytes)
audio      4 + 32 n, n = 1 to 7 (a 4-byte sub-header and n frames)
timestamp  8
========== ============================================================

SDP sub-header, payload bytes 0 to 7: bytes 0 to 3 are HB0 to HB3. Byte 4 is
PB, whose bit i (i = 0 to 3) is the even parity of HBi, with bits 7:4 zero.
Byte 5 is FRAG: bits 1:0 give the fragment's offset within the SDP's 32 data
bytes in units of 8 bytes, and bit 7 is set on the last fragment. Bytes 6 and
7 are zero. An SDP carries 32 data bytes in one to four fragments, which are
tunnel packets of one stream in sequence order.

Audio sub-header, payload bytes 0 to 3: byte 0 is the frame count n, which
must equal (length - 4) / 32, and bytes 1 to 3 are zero. Each frame holds
eight channels of 32 bits, channel c in frame bytes 4c to 4c + 3, with byte
4c the least significant.

Timestamp payload: bytes 0 to 3 are Maud, the source's cumulative frame count
of the stream, and bytes 4 to 7 are Naud, the source's cumulative time in
core cycles, both little-endian and modulo 2^32.

Lane reception
--------------

A packet whose headers pass every check is accepted when its lane has a free
descriptor, ``ceil(length / 16)`` free words of reorder memory, and fewer than
two earlier packets still waiting for their pad words (see below). It is
otherwise dropped whole and counted in LANEn_DROP. A word is freed when the
merge reads it, and a descriptor when the merge reads its packet's last word
or discards the packet. The third condition only binds when a lane closes
packets early faster than their pad words can be written. A packet that fails
a header check is dropped whole and counted in LANEn_HDR_ERR.

An accepted packet is always completed to its declared length. An early
eop, a new sop, or a valid gap longer than GAP_LIMIT cycles closes it with
zero pad bytes, marks it as errored and counts it in LANEn_TRUNC. Words past
the declared length are dropped, and the packet is counted once in
LANE_OVERLEN. A new sop that closes a packet starts the next one. A valid gap
longer than GAP_LIMIT cycles also ends the skipping of a dropped packet and
of words past the length, and later words are discarded and counted.

Each lane has REORDER_DEPTH + 24 descriptors (32 in the built block, at
REORDER_DEPTH 8, and 40 at the planned depth of 16) and 128 words of 16
bytes. The 24 fixed descriptors hold a 252-byte packet on one lane against
one-word packets every three cycles on the other two, at zero skew.
REORDER_DEPTH sets the lane skew that the block absorbs.

Words that belong to no accepted or dropped packet are discarded and counted
in LANEn_DISCARD, one count per word. That includes every word that arrives
while the configuration image is not loaded (CFG_STATUS.cfg_open = 0) or
CTRL.rx_en = 0, except the rest of a packet accepted before. Reception starts
at the first sop after cfg_open rises.

Order of delivery
-----------------

The block delivers packets in tunnel sequence order across the three lanes,
comparing sequence numbers modulo 256. It keeps the next expected number E.
A packet whose number s gives (E - s) mod 256 in 1 to 128 is late; one with
(s - E) mod 256 in 1 to 127 is ahead. A packet more than 128 numbers late
therefore looks like one ahead, which 8-bit sequence numbers cannot avoid.

- A packet whose number is E is delivered next, cut-through, from whichever
  lane holds it.
- A packet earlier than E (late or repeated) is discarded and counted in
  MERGE_LATE.
- When no lane holds E and no lane's next packet is late, and either every
  lane holds a packet or the merge has waited SKEW_TIMEOUT + 1 cycles, E
  jumps to the earliest number that the lanes hold. The numbers passed over
  are added to MERGE_SKIP.
- After ``rst_core_n``, E is set to the earliest number held once every lane
  holds a packet or the merge has waited SKEW_TIMEOUT + 1 cycles. While the
  merge waits to start or to jump, each lane keeps what fits its descriptors
  and 128 words and drops the rest (LANEn_DROP), so lane skew at start-up
  loses no packet within that room.

The wait is counted from the first cycle in which the merge holds a packet,
reads none and holds none numbered E. The count restarts on a read, a packet
numbered E, empty lanes or a jump, but not on a late discard.

Errored packets (truncated, padded) are delivered like others. Their pad bytes
are zero.

Stream egress
-------------

Each video packet leaves as ``ceil(length / 16)`` words of 16 bytes, payload
byte i in word i / 16 at byte i mod 16. ``strm_be`` is all ones except on the
last word, where it covers bytes 0 to ((length - 1) mod 16). ``strm_sop`` and
``strm_eop`` mark the first and last words and ``strm_id`` gives the stream.
The port moves one word per cycle while ``strm_ready`` is high. ``strm_valid``
and the other outputs are held while ``strm_ready`` is low.

Latency: for a packet that is delivered in order with ``strm_ready`` high,
has no earlier packet ahead of it in the merge and is not the first packet
after a reset or a jump, the first word leaves at most 16 cycles after the
lane word that completes its first 16 payload bytes.

A packet behind a truncated packet on the same lane can wait longer, because
the lane delivers its packets in order and the truncated packet's pad words
are written first. The pad words are the 16-byte words of the declared length
that hold none of the received bytes (15 for a 252-byte packet cut after one
payload word). The lane makes one memory write per cycle. A data word is
written in the cycle after the lane word that fills it or ends its packet, or
after its packet is closed early. Pad words take the other cycles, in the
order in which their packets were closed, from the third cycle after the
close. A valid gap closes a packet GAP_LIMIT + 1 cycles after its last word.

The first word of a packet behind pad words leaves at most 16 cycles after the
lane word that completes its first 16 payload bytes, or 9 + n cycles after the
last pad word ahead of it is written, whichever is later, while no other
lane's packet leaves in between. Here n is the number of stream words of the
packets between the truncated packet and this one, which leave before it. For
example, a 64-byte packet whose sop follows the eop of a 252-byte packet cut
after one payload word leaves 24 cycles after the lane word that completes its
first 16 bytes.

SDP egress
----------

Stored SDPs leave round-robin over the streams that hold one. Each SDP is five
beats:

====== ======================================================== ====== ======
Beat   ``sdp_data``                                             sop    eop
====== ======================================================== ====== ======
0      bits 31:0 HB0 to HB3 (HB0 in 7:0), bits 39:32 PB          1      0
       regenerated, bits 63:40 zero
1 to 4 data bytes 8(k-1) to 8k-1 for beat k, byte 0 in bits 7:0  0      1 on 4
====== ======================================================== ====== ======

``sdp_id`` gives the stream on every beat. An SDP leaves in five consecutive
cycles while ``sdp_ready`` is high.

An SDP is stored only when all 32 data bytes have arrived in fragments with
consecutive offsets, the last one flagged, every PB correct and no fragment
errored. A PB mismatch drops the SDP and counts SDP_ERR.parity. A fragment
out of order, a missing last flag, a new offset-0 fragment over an
incomplete SDP, or an errored packet drops the SDP and counts
SDP_ERR.fragment. A drop on a fragment without the last flag discards the
stream's later fragments silently until one with the last flag or offset 0
arrives. A drop on a fragment with the last flag leaves the stream idle.
Each stream stores up to 32 SDPs. An SDP stops counting against its store
once its header beat has left for the egress register, so with ``sdp_ready``
low one stream can hold 33. An SDP that arrives while its stream's store is
full is dropped and counted in SDP_ERR.full. A nearly full SDP write queue
holds back the tunnel data behind it, as ``strm_ready`` does, so no SDP is
lost there.

Audio egress
------------

Each audio stream has a jitter buffer of 256 frames. Frames are written as
they arrive. The error of a truncated packet is known only at its last word,
so the frames that reach the audio unit before the error may be written,
byte for byte as received, and the frame that holds the last word never is.
How many leading frames are kept depends on when the packet was cut. A frame that arrives at a full buffer is discarded
and counted in AUDs_ERR.overflow.

A 40-bit NCO per stream adds its frequency word to its accumulator every core
cycle. Each carry paces one frame out, as four beats (pairs 0 to 3). The frame
rate is therefore F x 1.25 GHz / 2^40 for a word F. A pace that arrives while
the previous frame is still waiting for ``audS_ready`` is kept and served
next. The spacing of beats and frames at the port is free.

Output starts once the buffer holds AUD_START frames, and the level then stays
near AUD_START while the loop is locked. A pace that finds the buffer empty is
an underflow: the stream stops, counts AUDs_ERR.underflow, and restarts when
the level reaches AUD_START again. While stopped, ``audS_valid`` stays low.

The digital PLL of each stream steers F from the Maud and Naud deltas of
successive timestamps, against the NCO's own count over the same interval,
plus a small term from the buffer level's deviation from AUD_START. Its
equations and gains are in the plan. FREQ_INIT gives the starting word. The
second timestamp after a reset or an underflow sets the word from the
measured Maud and Naud deltas, and later timestamps track from there. A
FREQ_INIT write after the loop's first update takes effect only after the
next core reset. AUDs_FREQ reads the current word.

Registers
---------

The AHB-Lite slave answers aligned word accesses (``hsize`` = 2,
``haddr[1:0]`` = 0) at the offsets below. In release 1.0 other sizes,
unaligned and unmapped offsets read 0 and ignore writes, with OKAY, and so do
writes to read-only registers. Release 1.1 answers these with ERROR, as
described under Error response below. IDLE and BUSY transfers get a zero-wait
OKAY. Reads return the addressed register in the data phase with no wait
state, except in one case: when a read's address phase coincides with the
data phase of a write to the same configuration register (0x004 to 0x02C),
the slave inserts one wait state and returns the written value. An erroring
write or a BIST_CTRL write adds no wait state.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - 0x44545258
   * - 0x004
     - CTRL
     - RW
     - [0] rx_en (1): lanes accept packets
   * - 0x008
     - HOPID
     - RW
     - [7:0] hop_id (0x00)
   * - 0x00C
     - STREAM_EN
     - RW
     - [3:0] streams accepted (0xF)
   * - 0x010
     - GAP_LIMIT
     - RW
     - [7:0] valid gap that closes a packet, in cycles (16)
   * - 0x014
     - SKEW_TIMEOUT
     - RW
     - [15:0] merge skew timeout, in core cycles (256)
   * - 0x018
     - AUD_START
     - RW
     - [8:0] jitter buffer start level, in frames (128)
   * - 0x01C
     - DPLL_GAIN
     - RW
     - [4:0] kp_shift (4), [12:8] ki_shift (8), [20:16] kl_shift (12)
   * - 0x020 + 4s
     - FREQ_INITs
     - RW
     - [31:0] starting NCO word of stream s, bits 31:0 (0)
   * - 0x030
     - CFG_STATUS
     - RO
     - [0] cfg_open: the image is loaded in the core; [1] an image transfer
       is pending
   * - 0x034
     - BIST_CTRL
     - WO
     - [0] write 1 to start a BIST pass; reads 0
   * - 0x038
     - BIST_STATUS
     - RO
     - [0] done, [1] fail (any macro), [2] running
   * - 0x03C
     - BIST_RESULT
     - RO
     - [17:0] fail per macro, in the order of the macro table below
   * - 0x040 + 16n
     - LANEn_HDR_ERR
     - RO
     - [15:0] packets with a header fault, lane n
   * - 0x044 + 16n
     - LANEn_DROP
     - RO
     - [15:0] good packets without descriptor or memory space
   * - 0x048 + 16n
     - LANEn_DISCARD
     - RO
     - [15:0] words outside any packet
   * - 0x04C + 16n
     - LANEn_TRUNC
     - RO
     - [15:0] packets closed short
   * - 0x070
     - LANE_OVERLEN
     - RO
     - [7:0] lane 0, [15:8] lane 1, [23:16] lane 2: packets with words past
       their length
   * - 0x074
     - MERGE_LATE
     - RO
     - [15:0] late or repeated packets discarded
   * - 0x078
     - MERGE_SKIP
     - RO
     - [15:0] sequence numbers passed over
   * - 0x07C
     - SDP_ERR
     - RO
     - [7:0] parity, [15:8] fragment, [23:16] full
   * - 0x080 + 4s
     - AUDs_ERR
     - RO
     - [7:0] underflows, [15:8] overflows
   * - 0x090 + 4s
     - AUDs_LEVEL
     - RO
     - [8:0] jitter buffer level, [31] output running
   * - 0x0A0 + 8s
     - AUDs_FREQ_LO
     - RO
     - [31:0] NCO word bits 31:0
   * - 0x0A4 + 8s
     - AUDs_FREQ_HI
     - RO
     - [7:0] NCO word bits 39:32

The configuration registers (0x004 to 0x02C) form the configuration image.
The block sends the whole image to the core after every write and after
either reset, and the core applies it as one. The counters and status
registers are kept in the core and read through a snapshot that is never
older than 64 ``hclk`` cycles, and always whole. Counters wrap and clear on
``rst_core_n``.

Error response
~~~~~~~~~~~~~~

From release 1.1 the slave gives the two-cycle ERROR response to a NONSEQ or
SEQ transfer that has ``hsize`` other than 2, an unaligned address, an offset
outside the register map (0x0C0 and above), or that writes a read-only
register (ID, CFG_STATUS, BIST_STATUS, BIST_RESULT and every counter and
status register from 0x038 on). In the first data-phase cycle ``hreadyout``
is low and ``hresp`` high, and in the second both are high. An erroring write
changes nothing and starts no image transfer. An erroring read returns 0 in
both cycles, and an erroring write leaves ``hrdata`` at its last read value.
The next address phase is sampled in the second cycle, so you can cancel the
transfer that follows an ERROR by driving IDLE there. A read of the
write-only BIST_CTRL is not an error in either release.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Case
     - Release 1.0
     - Release 1.1
   * - Byte or halfword access, unaligned word, offset 0x0C0 to 0xFFF
     - OKAY with no wait state. A read returns 0, a write is ignored.
     - ERROR. A read returns 0, a write is ignored.
   * - Word write to a read-only register
     - OKAY with no wait state, ignored.
     - ERROR, ignored.
   * - Word read of BIST_CTRL
     - OKAY, returns 0.
     - OKAY, returns 0.
   * - Erroring transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - OKAY, as any transfer there.
     - ERROR in the next two cycles. The slave decodes that first address
       phase like any other.
   * - Next transfer cancelled to IDLE in the second ERROR cycle
     - Not applicable.
     - Zero-wait OKAY for the IDLE. The cancelled transfer has no effect.
   * - Next transfer kept
     - Not applicable.
     - Decoded in the second ERROR cycle like any transfer. A legal read
       returns its register in the cycle after, a legal write lands, and
       another erroring transfer gets its own ERROR.
   * - Back-to-back erroring transfers
     - OKAY each, no wait state.
     - ``hresp`` stays high and ``hreadyout`` goes low and high once for
       each transfer.
   * - Erroring read of a register whose write is in its data phase
     - OKAY with no wait state, returns 0.
     - ERROR with no extra wait state. The write lands.
   * - Erroring transfer held while the read-after-write wait state is
       inserted
     - Not applicable.
     - The wait state comes first and the read returns the written value.
       The held transfer gets ERROR when ``hready`` rises.
   * - ``hresetn`` asserted in an ERROR response
     - Not applicable.
     - The edge that samples ``hresetn`` low returns ``hreadyout`` to 1 and
       ``hresp`` to OKAY.

BIST_RESULT bit order:

======== ================================================================
Bits     Macro
======== ================================================================
0 to 5   reorder memories: lane 0 low, lane 0 high, lane 1 low, lane 1
         high, lane 2 low, lane 2 high
6 to 13  jitter memories: stream 0 A, stream 0 B, and so on to stream 3 B
14 to 17 SDP stores of streams 0 to 3
======== ================================================================

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - What is reset
     - First transfer accepted afterwards
   * - ``rst_core_n`` alone
     - The whole core: lanes, reorder state and memories' contents (lost),
       SDP stores, jitter buffers, DPLLs, counters. The register bank keeps
       its values and sends its image again.
     - Lane words are discarded and counted from the first core cycle after
       release until the image is loaded; reception starts at the next sop.
       Every egress valid is low from the first ``clk_core`` edge after
       the assertion until new data is delivered.
   * - ``hresetn`` alone
     - The register bank returns to its reset values. The core keeps its
       data path and counters, and closes its lanes to new packets until the
       reset-value image has been loaded. Packets already accepted complete.
     - The AHB slave accepts an address phase in the first ``hclk`` cycle
       after ``hresetn`` rises. Lanes as above, from the next sop after the
       image is loaded.

Collisions on one resource
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - Write and read of one reorder memory address
     - Never in the same cycle: a word is read only after its write has
       reached the array. The macro model returns the old word if it
       happens.
   * - Jitter buffer write and paced read of one stream
     - The write goes first; the read follows in the next cycle. Neither is
       lost.
   * - SDP store write and egress read of one stream
     - The write goes first; the egress read waits. An SDP that has started
       to leave is not interrupted.
   * - AHB write and core update of one register
     - Cannot happen: no register is written by both sides.
   * - AHB write of a configuration register while an image is in flight
     - The write lands in the register at once; a new image with it is sent
       when the current transfer ends.
   * - BIST start while a pass runs
     - Ignored.

Memory BIST
-----------

A BIST pass runs March C- (10 operations per address) over 256 addresses on
all 18 macros at once; the 128-word macros take no part above address 127.
You start it with ``mbist_start`` while ``mbist_en`` is 1, or by writing 1 to
BIST_CTRL. Raise ``mbist_start`` at least two ``clk_core`` cycles after
``mbist_en`` is 1. ``mbist_done`` rises at the end of the pass and stays high
until the next start or ``rst_core_n``, and ``mbist_fail`` then shows whether
any macro failed. BIST_STATUS and BIST_RESULT give the same results on AHB. A
pass takes about 2,600 ``clk_core`` cycles, under the 4,000 allowed.
Functional traffic must be stopped during a pass.

Every start gives one pass, and no reset starts one. A pass overwrites every
address and leaves 0 in all of them, so frames that a jitter buffer holds when
the pass starts are delivered as zeros once the stream runs.

Scan
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``,
stitched by placement, with lengths within 10% of each other. In shift mode
(``test_mode`` = ``scan_en`` = 1) both clocks run from one tester source.
Outside shift mode ``scan_out`` follows the last flop of each chain and
carries no meaning. The chain description is delivered with
the netlist.
