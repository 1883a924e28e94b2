Strip and align, SDP reassembly
===============================

``strip_align`` takes the merged tunnel packets from ``reorder_merge``, one
128-bit word per cycle, and sends each packet to the path of its type. Video
words go unchanged to the stream egress register. SDP and audio payloads lose
their sub-headers and are realigned to byte 0. Timestamps become a one-cycle
pulse with Maud and Naud. ``sdp_reassembly`` joins the SDP fragments of each of
the four streams, stores each complete SDP in its stream's SDP store and
header array, and sends the stored SDPs to the SDP egress register as one
header beat and four data beats.

Both units run on ``clk_core`` with the synchronous reset ``rst``. A transfer
takes place on every interface in a cycle where valid and ready are both high.
Every ready output comes straight from a flop.

strip_align
-----------

Ports
~~~~~

================ ===== ======= ===================================================
Port             Dir   Width   Use
================ ===== ======= ===================================================
clk, rst         in    1       core clock, synchronous reset
in_valid         in    1       merge word valid
in_ready         out   1       flop, low while the skid entry is full
in_data          in    128     merge word, byte i in bits 8i+7:8i
in_sop, in_eop   in    1       first and last word of the packet
in_type          in    2       0 video, 1 SDP, 2 audio, 3 timestamp
in_stream        in    2       stream 0 to 3
in_len           in    8       payload length in bytes, on every word
in_err           in    1       packet error, may rise on a later word
v_valid          out   1       video word valid
v_ready          in    1       from the stream egress register
v_data           out   128     video word, unshifted
v_be             out   16      byte enables, all ones except on the eop word
v_sop, v_eop     out   1       packet framing
v_id             out   2       stream
s_valid          out   1       SDP word valid
s_ready          in    1       from ``sdp_reassembly``
s_data           out   128     SDP data realigned to byte 0
s_keep           out   2       64-bit halves holding data (01 or 11)
s_sop, s_eop     out   1       fragment framing
s_stream         out   2       stream
s_err            out   1       packet error so far, final on the eop word
s_subhdr         out   64      payload bytes 0 to 7, valid with s_sop
a_valid          out   1       audio word valid (no ready)
a_data           out   128     half a frame, four channels
a_half           out   1       0 for channels 0 to 3, 1 for channels 4 to 7
a_stream         out   2       stream
a_err            out   1       packet error so far, or a bad frame count
ts_valid         out   1       one-cycle timestamp pulse
ts_stream        out   2       stream
ts_maud, ts_naud out   32      payload bytes 0 to 3 and 4 to 7, little-endian
================ ===== ======= ===================================================

Operation
~~~~~~~~~

The word at the head of the unit is the skid entry when it is full, and the
merge word otherwise. A head word that its output can take is processed in the
cycle it arrives, and its result is in the output register in the next cycle,
so a merge word transferred in cycle t is on the output in cycle t+1. This
single register stage is the strip stage of the latency budget. The skid entry
adds no cycle when the output is free.

Each type has its own output register. The head word waits only for the
output register of its own type, as the table shows.

============ ============================================================
Head word    Processed when
============ ============================================================
video        the video register is empty or v_ready is high
SDP          the SDP register is empty or s_ready is high, and no flush
             is pending
audio        no flush is pending
timestamp    always
============ ============================================================

Video words pass unchanged with ``v_sop``, ``v_eop`` and ``v_id`` equal to the
stream. ``v_be`` is all ones except on the eop word, where it covers the bytes
up to the length (``in_len`` mod 16, with 0 meaning 16).

An SDP fragment carries the 8-byte sub-header in the low half of its first
word, followed by 8, 16, 24 or 32 data bytes. The unit keeps the high 96 bits
of every SDP or audio word in a carry register. It builds each output word from
the high half of the previous word and the low half of the current one. The
sub-header goes to ``s_subhdr`` with the first output word. The fragment sizes
give the following words.

============ ============ =========================== ======================
Data bytes   Merge words  strip_align output (keep)   Leaves on
============ ============ =========================== ======================
8            1            01                          merge word 0
16           2            11                          merge word 1
24           2            11, 01                      merge word 1, flush
32           3            11, 11                      merge words 1 and 2
============ ============ =========================== ======================

A 24-byte fragment has two output words for its last merge word. The second
one (the flush) leaves one cycle later from the carry register. While the
flush is pending, SDP and audio head words wait because they share the carry
register, and video and timestamp words go ahead. A 24-byte fragment directly
followed by an SDP or audio packet therefore costs one cycle. The high half of
``s_data`` is undefined when ``s_keep`` is 01.

An audio packet has a 4-byte sub-header and n frames of 32 bytes, which is
2n+1 merge words. Output word j is payload bytes 4+16j to 19+16j. It leaves
with merge word j+1, so the first merge word gives no output and every later
one gives exactly one. ``a_half`` alternates from 0 at the first output word.
The frame count in sub-header byte 0 must satisfy length = 4 + 32 x count,
otherwise every word of the packet leaves with ``a_err``. The reserved bytes
1 to 3 are not checked.

A timestamp packet gives ``ts_valid`` for one cycle with Maud from payload
bytes 0 to 3 and Naud from bytes 4 to 7. An errored timestamp is dropped (no
``ts_valid``), so padded zeros never reach the DPLL.

The packet error is accumulated from the sop word on, so ``s_err`` and
``a_err`` show the OR of ``in_err`` over the merge words that have arrived so
far. ``sdp_reassembly`` uses the value on the eop word, which is final. Audio
words cannot be recalled, so when the merge raises ``in_err`` only on a later
word of an audio packet, the earlier words have already left without
``a_err``. The audio, timestamp and carry data registers load every cycle without an
enable, because they are read only with their valid flop. That saves the hold
multiplexers.

Flow control
~~~~~~~~~~~~

``in_ready`` is a flop, so the merge can transfer a word in the same cycle in
which the head word finds its output busy. That word goes into the skid entry,
and ``in_ready`` is low in the next cycle. ``in_ready`` rises again in the
cycle after the skid word has been processed. One entry is enough because
only one word can arrive after the stall is seen. Output throughput is not
reduced, because the skid word leaves in the first cycle its output is free
and the next merge word follows directly. Only ``v_ready`` and ``s_ready``
stall the unit. Audio and timestamp outputs have no ready.

sdp_reassembly
--------------

Ports
~~~~~

================ ===== ======= ===================================================
Port             Dir   Width   Use
================ ===== ======= ===================================================
clk, rst         in    1       core clock, synchronous reset
test_en          in    1       clock gate test enable (test_mode or scan_en)
in_valid         in    1       from ``s_valid``
in_ready         out   1       flop, to ``s_ready``
in_data          in    128     from ``s_data``
in_keep          in    2       from ``s_keep``
in_sop, in_eop   in    1       from ``s_sop``, ``s_eop``
in_stream        in    2       from ``s_stream``
in_err           in    1       from ``s_err``, used on the eop word
in_subhdr        in    64      from ``s_subhdr``, used on the sop word
st_req           out   4       store request per stream
st_we            out   4       store write (1) or read (0)
st_addr          out   4x7     {slot[4:0], beat[1:0]} per stream
st_wdata         out   4x64    write data per stream
st_rdata         in    4x64    read data per stream, valid three cycles after
                               the request
o_valid          out   1       to the SDP egress register
o_ready          in    1       from the SDP egress register
o_data           out   64      header beat or data beat
o_sop, o_eop     out   1       header beat, fourth data beat
o_id             out   2       stream
ev_parity        out   1       one-cycle pulse per SDP dropped for parity
ev_frag          out   1       one-cycle pulse per SDP dropped for a fragment fault
ev_full          out   1       one-cycle pulse per SDP dropped at a full store
================ ===== ======= ===================================================

Pipeline
~~~~~~~~

The words from ``strip_align`` pass four stages before they reach the store.

======== ====================================================================
Stage    Work
======== ====================================================================
S1       Input register. The word is captured every cycle. The PB check and
         the offset-zero test are made on the way in, and the stream is also
         held one-hot.
S2       Fragment check and state update for the word's stream. The kept
         halves become one or two units of 67 bits (data, beat, commit tag).
         They are placed in the even and odd staging registers by the
         parity of the target FIFO's write pointer, and the entry enables
         are registered.
S3       The enabled FIFO entries load from the staging registers through
         their clock gates.
Store    The head entry of every non-empty FIFO is written to its store in
         every cycle. The write reaches the array one cycle later.
======== ====================================================================

The table traces one 32-byte SDP in a single fragment through an idle unit.
Cycle t is the cycle of the merge's eop word.

========== ==================================================================
Cycle      Event
========== ==================================================================
t, t+1     ``strip_align`` sends its two words (keep 11, 11)
t+1, t+2   S1 and S2 for the two words
t+2, t+3   FIFO entries written, two per cycle
t+3..t+6   store writes of beats 0 to 3, the commit tag on beat 3
t+7        the SDP is picked
t+8..t+11  store reads of beats 0 to 3
t+12       header beat
t+13..t+16 data beats, eop on the last
========== ==================================================================

Fragment rules
~~~~~~~~~~~~~~

Each stream has three assembly states. It is idle, it is assembling an SDP
(with the offset it expects next), or it is discarding the rest of a dropped
SDP. Fragments are checked at their first word. The first row of the table
applies on its own, and the other rows are tried in order until one matches.
Each dropped SDP is counted once. A drop on a fragment without the last flag
discards the stream's later fragments silently until one with the last flag
or offset 0 arrives. A drop on a fragment with the last flag leaves the
stream idle.

========================================== ============================ =============
Condition                                  Action                       Event
========================================== ============================ =============
offset 0 while assembling                  abandon the old SDP          ev_frag
offset not 0, stream idle or expecting     drop the SDP                 ev_frag
another offset
offset not 0 while discarding              drop silently                none
PB not equal to {4'b0, parity of HB3..0}   drop the SDP                 ev_parity
offset 0 and the store full                drop the SDP                 ev_full
otherwise                                  keep, write the data         none
========================================== ============================ =============

A kept fragment is checked again at its eop word, where the units received so
far (offset plus the fragment's halves) are known. An SDP is complete when the
count reaches 4 exactly with the last flag set. A last flag without a count
of 4, a count of 4 or more without the last flag, or ``in_err`` on the eop
word drops the SDP with ``ev_frag``. The header array is written with HB0 to
HB3 of the offset-0 fragment. HB bytes of later fragments, FRAG bits 6:2 and
sub-header bytes 6 and 7 are not checked.

``ev_frag`` can have two causes in one cycle, when a single-word fragment
abandons an SDP and fails its own eop check. The extra pulse is held in a
backlog counter and sent in a later cycle, so the counter stays exact. The
backlog never exceeds four, one for each stream that was assembling.

Storage
~~~~~~~

Each stream has 32 slots in its store (four 64-bit beats each) and the same
32 entries in the header array. The slots form a ring with three pointers.

============ ======================================================================
Pointer      Advances when
============ ======================================================================
wr_slot      an SDP completes (one cycle late, with the pending commit added to
             the slot of the next header write)
fifo_slot    the FIFO entry with the commit tag is written to the store
rd_slot      the egress picks an SDP of the stream (one cycle late)
============ ======================================================================

The data of an SDP goes to slot ``wr_slot`` as it arrives. A dropped SDP's
slot is reused by the next SDP of the stream, which writes all four beats
again before its own commit. An over-long fragment wraps its beat numbers
inside its own slot, which is then dropped. An SDP becomes visible to the
egress when its commit-tagged beat is written. Its data beats are then read
from the store, and the SDP stops counting against its store once its header
beat has left for the SDP egress register. The store is full, and the next
SDP of the stream is dropped at its first fragment, while 32 complete SDPs
of the stream have not sent their header beat, so with ``sdp_ready`` low one
stream can hold 33. The full flag is a flop that includes the commit decided
in the same cycle, so back-to-back fragments of one stream see every earlier
commit.

Write FIFO and in_ready
~~~~~~~~~~~~~~~~~~~~~~~

Each stream has an 8-entry FIFO of 64-bit units in front of its store. One
word from ``strip_align`` adds one or two units. The FIFO writes one unit to
the store in every cycle in which it holds one, because store writes have
priority over reads.

``in_ready`` for the next cycle is computed as follows, per stream. E is the
FIFO's entries after this cycle (written plus decided, less this cycle's store
write), H the units of the word in S1, and N the units of the word accepted
this cycle. ``in_ready`` is high in the next cycle only when E + H + N <= 8 for
every stream.

The threshold of 8 holds because a word accepted in the next cycle (at most 2
units) is given its entries at the end of the cycle after that. In those two
cycles the store takes two entries whenever E >= 2, so the entries in use are
at most E + H + N + 2 - 2 <= 8. When E <= 1 they are at most
1 + 2 + 2 + 2 = 7. One
stream can therefore fill its FIFO exactly, and no FIFO overflows. Note that
``in_ready`` is shared, so one stream near its limit stalls the SDP words of
every stream and, through ``strip_align``, the merge.

Egress
~~~~~~

A fetch takes one SDP from the streams that have committed SDPs, in
round-robin order after the stream served last. The header is read from the
header array into one of two header entries in the cycle after the pick. The
four beats are then read from the store, one read per cycle. A read waits
while its store has a FIFO write, and it waits for a free entry in the 5-entry
data queue. Read data is captured three cycles after its request. The next
pick can take place in the cycle of the current fetch's fourth read, and only
while a header entry is free.

The header beat leaves only when the SDP's fourth read has been requested in
an earlier cycle. Because the store answers in exactly three cycles, data
beat k is then always in the queue by the time it is due, so every SDP leaves
in five consecutive beats when ``o_ready`` stays high. The header beat is
``{24'b0, PB, HB3, HB2, HB1, HB0}`` with PB regenerated from the stored HB
bytes, and the data beats carry bytes 0 to 7 first. ``o_sop`` marks the header
beat, ``o_eop`` the fourth data beat and ``o_id`` the stream.

The data queue needs 5 entries for SDPs to follow each other with no idle
cycle. With the header of SDP n in cycle h, the header of SDP n+1 can leave in
h+5 only when its fourth read was requested by h+4. The beats of SDP n leave
in h+1 to h+4, and each frees its entry for a read one cycle later, so they
pay for reads in h+2, h+3 and h+4. The remaining read must find an entry
while the four beats of SDP n are still held, which needs 4 + 1 entries. With
4 entries an idle cycle follows every SDP. Two header entries cover the SDP
being sent and the one being fetched.

Shared resources
~~~~~~~~~~~~~~~~

The table gives the outcome wherever two requests meet on one resource in
both units.

=============================================== =======================================
Requests                                        Outcome
=============================================== =======================================
skid word and new merge word (strip_align)      the skid word goes first, in_ready is
                                                low while the skid entry is full
SDP flush and an SDP or audio head word         the flush goes first, the word waits
                                                one cycle
SDP flush and a video or timestamp head word    both go in the same cycle
FIFO write and egress read on one store         the write goes, the read waits with its
                                                queue entry reserved
FIFO units in and store write out of one FIFO   both in the same cycle
commit and free (or commit and pick) on the     both are applied in the same cycle
counters of one stream
two ev_frag causes in one cycle                 one pulse now, the other from the
                                                backlog in a later cycle
header array write and header read              never on one entry, because the slot
                                                being assembled is never committed
data queue capture and data beat send           both in the same cycle
streams with committed SDPs                     round-robin, one SDP per pick
=============================================== =======================================

Clock gating
~~~~~~~~~~~~

Every gate is a ``clk_gate`` with ``test_en`` on its test input. Every enable
comes straight from a flop that is set one cycle ahead.

=========================== ======= ============ ============================
Group                       Gates   Flops each   Enable flop
=========================== ======= ============ ============================
header array entries        128     32           one-hot write enable
write FIFO entries          32      67           one-hot entry enable
data queue entries          5       64           one-hot capture enable
header entries              2       32           load one cycle after a pick
=========================== ======= ============ ============================

Verification
------------

The unit bench ``tests/unit/strip_sdp_tb.v`` drives both units in series from
a merge-side model with random idle cycles and random ``v_ready`` and
``o_ready``. Four behavioural stores answer with the wrapper's timing (read
data from the third cycle after the request, writes in the array one cycle
after the request). The bench checks every video, SDP strip, audio,
timestamp and egress word against its own reference model. It also checks the
event counts, that stalled outputs hold their word, that no write FIFO goes
past 8 entries, and that no gap appears inside an SDP while ``o_ready`` is
high. Compile it with the ASAP7 cell models, which supply the clock gate, and
run it as follows.

.. code-block:: sh

   iverilog -g2012 -o strip_sdp_tb tests/unit/strip_sdp_tb.v rtl/strip_align.v \
     rtl/sdp_reassembly.v rtl/sdp_wfifo.v rtl/sdp_hdr_array.v rtl/clk_gate.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   vvp -n strip_sdp_tb

Icarus prints a "sorry" line for each ``ifnone`` path of the cell models.
These lines can be ignored. The bench prints PASS or FAIL at the end, and
``make unit`` runs it with the other unit benches.

=========================================== =================================================
Phase                                       Checks
=========================================== =================================================
video byte enables                          lengths 1 to 48, 128, 241 and 252
video throughput                            64 packets of 252 bytes with v_ready high
SDP fragments                               1, 2, 3 and 4 fragments (32, 16+16, 8+24,
                                            24+8, 8+8+16, 8+8+8+8) on every stream
32 SDPs per stream, full store              o_ready low, then a 33rd SDP per stream
                                            dropped with ev_full, then all 128 delivered
egress back to back                         32 stored SDPs sent with o_ready high
bursts on all streams                       32 SDPs per stream interleaved, o_ready 50%
back to back on one stream                  32 SDPs on one stream, o_ready 100% and 50%
parity and fragment errors                  bad PB in a first and a later fragment, a
                                            missing fragment, early and missing last
                                            flags, an orphan, an abandoned SDP, an error
                                            on the last word only, an over-long fragment
                                            next to a stored SDP, single-word fragments
                                            with two ev_frag causes on four streams
mixed traffic                               400 random video, SDP, audio and timestamp
                                            packets, some with errors or bad counts
=========================================== =================================================

The bench run gave the following figures.

================================== ================================
Figure                             Result
================================== ================================
strip_video_words_per_cycle        1.000 (1024 words in 1024 cycles)
strip_video_latency_cycles         1
sdp_egress_beats_per_cycle         1.000 (160 beats in 160 cycles)
sdp_latency_cycles                 12 from the merge eop word
write FIFO peak fill               7 of 8
gaps inside SDPs, o_ready high     0
================================== ================================

The peak fill stays at 7 because ``strip_align`` never sends three two-unit
words of one stream in a row. The eighth entry is covered by the derivation
above, not by the bench. To show that the checks fail, copies of the RTL were
run with single faults, among them a wrong byte enable for lengths that are
multiples of 16, no flush, no PB check, no full check, reads that ignore
writes, read capture one cycle early, no ev_frag backlog, a 4-entry data
queue, a header released two reads early and a FIFO limit of 10. The bench
failed on each of them. With a limit of 9 it passed, because its traffic
cannot reach the overflow.
