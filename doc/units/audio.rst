Audio unit
==========

``audio_unit`` buffers the audio frames of the four streams in their jitter
memories and plays each stream out at a rate set by its own 40-bit NCO. A
digital PLL per stream steers the NCO word so that the output rate follows the
source, using the Maud and Naud timestamps that the source sends and the fill
level of the buffer. A frame is 32 bytes, eight channels of 32 bits, and
leaves as four beats of one channel pair each.

The unit runs on ``clk_core`` with the synchronous reset ``rst``. It contains
four ``audio_nco`` and four ``audio_pace`` instances, one of each per stream,
and one ``dpll_filter`` that serves all four loops in turn.

Ports
-----

================= ===== ======= ===================================================
Port              Dir   Width   Use
================= ===== ======= ===================================================
clk, rst          in    1       core clock, synchronous reset
test_en           in    1       clock gate override, ``test_mode | scan_en``
a_valid           in    1       audio word from ``strip_align``
a_data            in    128     half a frame, channel c in bits 32c+31:32c
a_half            in    1       0 for channels 0 to 3, 1 for channels 4 to 7
a_stream          in    2       stream
a_err             in    1       packet error so far
ts_valid          in    1       one-cycle timestamp pulse
ts_stream         in    2       stream
ts_maud           in    32      source frame count, bits 15:0 used
ts_naud           in    32      source time in core cycles
jm_req            out   8       jitter memory request, bit 2s macro A, 2s+1 macro B
jm_we             out   8       write enable
jm_addr           out   64      address, bits 8m+7:8m for macro m
jm_wdata          out   1024    write data, bits 128m+127:128m for macro m
jm_rdata          in    1024    read data from the wrappers
cfg_start_level   in    9       AUD_START, frames
cfg_kp_shift      in    5       DPLL_GAIN.kp_shift
cfg_ki_shift      in    5       DPLL_GAIN.ki_shift
cfg_kl_shift      in    5       DPLL_GAIN.kl_shift
cfg_freq_init     in    128     FREQ_INIT0..3, bits 32s+31:32s for stream s
o_valid           out   4       channel pair valid, bit s for stream s
o_ready           in    4       from the first register slice of stream s
o_data            out   256     bits 64s+31:64s channel 2p, 64s+63:64s+32 channel 2p+1
o_pair            out   8       pair p of stream s in bits 2s+1:2s
level             out   36      buffer level of stream s in bits 9s+8:9s, 0 to 256
freq              out   160     NCO word of stream s in bits 40s+39:40s
running           out   4       output of stream s running (AUDs_LEVEL bit 31)
ev_underflow      out   4       one-cycle pulse per underflow, from a flop
ev_overflow       out   4       one-cycle pulse per discarded frame, from a flop
================= ===== ======= ===================================================

Macro A of stream s (index 2s) holds channels 0 to 3 of every frame and macro
B (index 2s+1) channels 4 to 7. Both macros of a stream always get the same
request, write enable and address. ``o_valid`` and ``o_pair`` come from flops,
and ``o_data`` comes from the wrapper's read-data flops through a four-way
pair multiplexer.

Frame input
-----------

``strip_align`` sends each frame as two consecutive audio words of one
stream, first ``a_half`` = 0 and then ``a_half`` = 1. The unit keeps the first
half, with its stream and error flag, in a 128-bit holding register. When the
second half of the same stream arrives, the frame is written in that cycle to
both macros of the stream at the stream's write pointer. Macro A gets the
holding register and macro B gets ``a_data`` directly. A frame is dropped
without a count when either half has ``a_err``, or when a second half arrives
with no first half of its stream held. Frames of an errored packet that left
``strip_align`` before the error was known are written normally.

Each stream has an 8-bit write pointer, an 8-bit read pointer and a 9-bit
level (0 to 256). A write increments the write pointer and the level at the end
of its cycle, so the frame can be read from the next cycle on, which the
wrapper's write timing allows.

Pacing and output
-----------------

Each carry out of a stream's NCO paces one frame. While the stream is running,
a carry adds one to a count of owed frames. The pacer reads one frame whenever
it owes a frame, the buffer holds one, and no frame of the stream is in
flight. The read goes to both macros at the read pointer. The read pointer
then increments, and the level and the owed count fall by one.

The read data is valid from the third cycle after the request and stays in the
wrapper flops until the next read. ``o_valid`` rises in that cycle with
``o_pair`` = 0, and each accepted beat moves to the next pair. Pairs 0 and 1
come from macro A, pairs 2 and 3 from macro B. The next read is issued in the
cycle after pair 3 has been accepted, so the data of a frame never changes
while its beats are waiting for ``o_ready``. One frame therefore takes at
least 7 cycles (read, two cycles of latency, four beats).

Carries that arrive while a frame is waiting stay owed and are served one
after the other. The owed count saturates at 15. A carry that finds it at 15
is lost, which leaves one more frame in the buffer.

Memory port arbitration
-----------------------

The jitter macros are single-port, so a frame write and a paced read of the
same stream can want the macro pair in the same cycle. The rule is writes
first.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - Frame write and paced read of one stream
     - The write goes to both macros. The read is not issued and the pacer
       asks again in the next cycle, which is always free of writes because
       the next frame of any stream needs two more input words. The read,
       and the frame's first beat, are one cycle late. Neither is lost.
   * - Frame write and paced read of different streams
     - They use different macros and both go ahead.
   * - Frame write to a full buffer while a read is issued or waiting
     - The write is refused because the level is 256 in that cycle, the
       frame is discarded and ``ev_overflow`` pulses. The read goes ahead.

Input frames arrive at most once every two cycles over all streams, and a
stream reads at most once every seven cycles, so a stream's read is never held
for more than one cycle.

NCO
---

The NCO of a stream adds its 40-bit word F to a 40-bit phase accumulator every
core cycle, and every carry out paces one frame. The frame rate is

    f_frame = F x f_core / 2^40,  with f_core = 1.25 GHz.

You derive the word for a sample rate fs (one frame per sample period) as

    F = round(fs x 2^40 / 1.25e9).

One LSB of F is 1.137 mHz of frame rate.

=============== ================ ========================
Sample rate     F (decimal)      F (hex)
=============== ================ ========================
44.1 kHz        38,790,770       0x00_024F_E672
48 kHz          42,221,247       0x00_0284_3EBF
96 kHz          84,442,493       0x00_0508_7D7D
192 kHz         168,884,986      0x00_0A10_FAFA
=============== ================ ========================

The accumulator add is split into three parts at bits 14 and 27, with a
registered carry between parts, so each part takes the carry of the part below
one cycle late. A pace can come up to two cycles late, and the average rate is
exact. The word register feeds the adders
directly and is loaded a cycle ahead, so the one-cycle loop is the add alone.

Until the loop makes its first update, the word follows ``cfg_freq_init``
(bits 39:32 zero), so writing FREQ_INIT takes effect at once. From the first
update on the loop owns the word, and later FREQ_INIT writes have no effect
until the next core reset. With a word of 0 nothing is paced. FREQ_INIT can
give at most 2^32 - 1, one frame per 256 cycles (4.88 MHz frame rate). Faster
streams reach their word through the loop.

The NCO also keeps a 16-bit count of its carries. With the top 8 bits of the
accumulator as the fraction it gives the stream's frame count C in 16.8
fixed point, which the loop samples at every timestamp.

Clock recovery loop
-------------------

Timestamps
~~~~~~~~~~

Each timestamp carries Maud, the source's cumulative frame count, and Naud,
the source's cumulative time in core cycles, both modulo 2^32. In the cycle
after ``ts_valid`` the unit stores Maud[15:0], Naud and the stream's count C
in a pending slot of that stream. Each stream has one slot, and a timestamp
that arrives before the previous one has been taken replaces it. No
information is lost that way, because the loop works on the differences to
the last timestamp it took.

The shared ``dpll_filter`` takes the pending slots round-robin. It copies the
slot into the stream's reference and computes the differences to the old
reference:

    dM = Maud - Maud_ref   (frames, modulo 2^16)
    dN = Naud - Naud_ref   (core cycles, modulo 2^32)
    dC = C - C_ref         (frames in 16.8, modulo 2^24)

The first timestamp after a core reset or after an underflow only sets the
reference. An update takes 59 cycles from ``ts_valid`` to the new word, so
four timestamps that arrive back to back are all served within about 230
cycles.

Measured word
~~~~~~~~~~~~~

The two updates after a new reference, and every update while the stream's
output is not running, set the word from the source's own figures:

    F = dM x 2^40 / dN

This is exact for a source whose timestamps are exact, whatever the old word
was, so the loop locks at the second timestamp. The second measurement is
there because the first new word takes effect 50 cycles after its timestamp,
and the part of the interval run at the old word would otherwise appear as a
phase error. A measured update sets the phase estimate to zero.

Tracking update
~~~~~~~~~~~~~~~

While the output runs, the loop regulates a phase estimate theta, in frames,
towards zero. theta stands for the buffer level's deviation from AUD_START.
Its fast part comes from the timestamps and its slow part from the level
itself. All phase values are signed 16.16 fixed point in a 36-bit datapath,
and theta is stored in 32 bits, saturating at +/-32768 frames. At each update:

    dphi   = dM - dC                        phase step over the interval, frames
    d      = level - AUD_START              level deviation, frames
    t      = theta + dphi
    theta' = t + ((d - t) >>> kl_shift)     level blended in at low gain
    X      = ((theta' - theta) >>> kp_shift) + (theta' >>> ki_shift)
    F      = F + X x 2^40 / dN              saturated to 0 .. 2^40 - 1

``>>>`` is an arithmetic right shift. The division makes the gains
independent of the timestamp interval. X is in frames per interval, so
kp_shift = 0 means that a phase step of one frame changes the word by exactly
the rate of one frame per interval. The division is a restoring divider of 40
steps, and a quotient that does not fit in 40 bits saturates the step.

The error terms are the phase step dphi, which the timestamps give with the
NCO's fraction to 1/256 frame, and the level deviation d, which has an
absolute reference but moves in steps of a packet (up to 7 frames). The dphi
term sees the tunnel's delay variation, because a change of J cycles in a
timestamp's arrival gives a phase error of J x f_frame / f_core frames. In
relative terms the word moves by (J / dN) x 2^-kp_shift in one update. For
48 kHz audio with a timestamp every 16 frames (dN = 416,667) and J = 200
cycles, that is 30 ppm with the default kp_shift of 4.

Gains
~~~~~

With a = 2^-kp_shift and b = 2^-ki_shift, and ignoring the level blend and the
update delay, the loop's poles per update are the roots of

    z^2 - (2 - a - b) z + (1 - a) = 0

which are inside the unit circle for every shift setting. The level blend
adds a slow pole near 1 - 2^-kl_shift, which sets how fast an offset between
the timestamp phase and the real level dies away.

The step response was computed from this model for a few settings. It gives
the word's overshoot after a step in the source rate, and the number of
updates until the word error stays within 20% of the step.

=============== ============ ============ =============================
kp, ki shifts   Pole radius  Overshoot    Within 20% after (updates)
=============== ============ ============ =============================
4, 8 (reset)    0.968        30%          53
3, 7            0.935        21%          27
2, 6            0.912        14%          4
2, 5            0.866        22%          13
=============== ============ ============ =============================

The reset values (4, 8, 12) suit sources whose timestamps arrive with delay
variation. With them the loop follows a rate step in about 50 updates, and a
level offset decays with a time constant of about 4096 updates. At 48 kHz with
16-frame timestamps that is 1.4 s, so the level does not return to AUD_START
quickly after lost frames or after a late start (see below). A smaller
kl_shift pulls the level back faster, at the cost of a larger word
excursion while it does. A term that is shifted by k loses values below
2^(k-16) frames, and because the shift rounds down, a small negative value
gives a bias of 2^-16 frames.

Lock range
~~~~~~~~~~

=========================================== ======================================
Limit                                       Value
=========================================== ======================================
Frame rate the NCO can pace                 1.137 mHz to 1.25 GHz (word 1 to 2^40 - 1)
Frame rate the output can carry             one frame per 7 cycles, 178.6 MHz
Frame rate the input can carry              one frame per 2 cycles, all streams
Measured word                               correct while dM < dN
Frames per timestamp interval               dM below 2^16, dphi within +/-2^15
Timestamp interval dN                       1 to 2^32 - 1 cycles (3.4 s)
=========================================== ======================================

Audio rates from 8 kHz to 768 kHz are far inside this range. A timestamp with
dN = 0 only moves the reference and clears the phase estimate.

Start, underflow and overflow
-----------------------------

After a core reset a stream does not run. It starts in the first cycle after
its level has reached AUD_START, and from then on every carry counts. Carries
before that are ignored by the pacer but still counted by the NCO, so the loop
measures the source while the buffer fills.

An underflow happens when a carry arrives while the stream runs and the buffer
holds no frame that is not already owed (level not above the owed count). The
stream then stops, the owed count is cleared, ``ev_underflow`` pulses for one
cycle, and a frame already in flight still goes out. The loop's reference is
cleared, so the next timestamp only sets a new one and the two after it
measure the word again. The word itself is kept. Output restarts when the
level reaches AUD_START again, exactly as after reset.

An overflow happens when a good frame arrives at a full buffer (level 256).
The frame is discarded and ``ev_overflow`` pulses for one cycle. The stream
keeps running.

AUD_START is meaningful from 1 to 256. With 0 a stream runs at once, and an
empty buffer gives an underflow at each carry. Above 256 a stream never
starts and its buffer overflows instead.

Two cases leave the level away from AUD_START for a long time with the reset
gains. A stream whose word is far off when its output starts (FREQ_INIT = 0,
for example) runs at that word until the second timestamp, so its level can
end up away from AUD_START by up to one timestamp interval of frames, or
underflow if the word is far too high. Frames lost in the tunnel
or dropped for an error lower the level for good, because the timestamps still
count them. In both cases only the level blend brings the level back.

Timing and area
---------------

The unit's paths are short except the NCO add and the loop filter. Every
select in the filter comes straight from a flop, and the stream multiplexers
feed only registers. The filter first copies the served slot and the stream's
old reference into its own flops and takes the differences in the next cycle.
The selects of the shared adder and shifter are decoded from the next state
into flops of their own, one per select. The old phase
estimate is copied once per update, and the old word waits in the idle
accumulators while the divider runs, so that the final add needs no stream
multiplexer. That add takes two cycles, the lower 20 bits and their carry in
the first and the upper half and the saturation in the second. The copy and
the split add each cost one cycle per update. The new word is registered
before it goes to the NCO.

Groups of 16 or more flops with a rare enable sit behind clock gates
(``clk_gate``, override ``test_en``). Each stream has five of them, for the
NCO word (40 flops), the carry count (16), the pending timestamp (72), the
reference (72) and the phase estimate (32), so the unit has 20 gates. The
enables come from flops, except that the NCO word gate takes the OR of two
flops (loop not yet owning the word, update) and the carry count gate the OR
of the carry flop and ``rst``. The holding register, the timestamp stage and
the filter datapath have plain enables or none.

The numbers below come from Yosys with the flow's ABC script on the SS
libraries (LVT and RVT) and from OpenROAD's repair and timing on that netlist
before placement, with ideal clocks and no wire parasitics, 100 ps input and
output delays and 24 ps of uncertainty.

=================================== ======================================
Figure                              Result
=================================== ======================================
Cells (generic Yosys ``synth``)     9,780, of which ``dpll_filter`` 5,613
Cells (ASAP7, flow ABC script)      12,772, 1,550 um2
Flops                               1,821 (filter 1,137, NCO 100 and pacer
                                    38 per stream, input 132)
Clock gates                         20
Setup at 0.8 ns after repair        met
Setup at 0.7 ns after repair        WNS -1.8 ps
=================================== ======================================

The cell and setup rows were taken before the filter's copy and split add and
the three-part NCO add. The flop row comes from the block's flow synthesis
after those changes, which gave 86,442 cells for the whole block against
85,762 before them. On those two netlists, timed at the slow corner with no
wires and before repair, the worst setup slack into the filter's ``acc_a``,
``acc_b``, ``delta_n``, ``quo``, ``rem`` and ``level_dev`` went from -38 to
-62 ps to between -15 and +141 ps, and into the NCO phase and carries from -49
and -70 ps to +56 and +49 ps.

Verification
------------

The unit bench ``tests/unit/audio_tb.v`` drives the unit from four stream
sources through a tunnel model that delays each packet of 4 frames by 0 to
199 cycles in order, with random idle cycles between words. Timestamps come
every 16 frames with a delay of up to 6% of a frame period, and timestamps of
equal index on streams 0 and 1 arrive back to back. Eight behavioural jitter
memories answer with the wrapper's timing. ``o_ready`` is high three cycles in
four. The bench checks every channel pair against the frame it expects, in
order, and counts frames, events, owed carries and write-read meetings inside
the pacers. It runs with the reset gains (4, 8, 12) and AUD_START = 24, and
prints PASS or FAIL at the end. ``make unit`` runs it with the other unit
benches. Compile and run it as follows.

.. code-block:: sh

   iverilog -g2012 -o audio_tb -I rtl -y rtl -y tests/models \
     -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     tests/unit/audio_tb.v
   vvp -n audio_tb

=========== ============================================================
Stream      Scenario
=========== ============================================================
0           one frame per 1000 cycles from word 0
1           one frame per 1000 cycles from 1.25 times its word, then
            ``o_ready`` low for 18,000 cycles so that the owed count
            saturates
2           one frame per 50 cycles from FREQ_INIT = 2^32 - 1, a source
            rate step of -0.5% at cycle 8,000, two errored packets, and a
            6,000-cycle gap in which packets and timestamps are lost
3           one frame per 40 cycles with a word of 0 and no timestamps
            until cycle 15,000, then one frame per 12 cycles with
            timestamps
=========== ============================================================

The bench run (66,000 cycles) gave the following results.

============================================ ===================================
Check                                        Result
============================================ ===================================
word within 0.1% of the source, stream 0     from cycle 32,112 (limit 60,000)
word within 0.1% of the source, stream 1     from cycle 32,160 (limit 60,000)
word within 0.1% of the source, stream 2     from cycle 2,608
back within 0.1% after the rate step         44,432 cycles (about 55 updates)
level, stream 0, from cycle 40,000           28..33 (AUD_START 24)
level, stream 1, cycles 30,000 to 36,000     18..22
level, stream 2, cycles 5,000 to 56,000      16..32
frames out of order, corrupt or missing      0
stream 3 overflows at cycle 15,000           88 for 344 frames written, level 256
stream 2 underflows                          1, in the gap, restart 5,977 cycles later
stream 1 owed count                          peak 15, 2 carries lost, all others
                                             read or still owed
writes that met a paced read, stream 3       383
back-to-back timestamps                      5
============================================ ===================================

The first timestamp of streams 0 and 1 arrives near cycle 16,000 and the
second near cycle 32,000, when the word becomes right. The level of stream 0 sits 4 to 9 frames
above AUD_START because its word was 0 until then, and stream 2 stays below
AUD_START after its two errored packets, as described above. Stream 3 stays
near full after cycle 15,000, because its level offset of 232 frames decays at
the rate kl_shift = 12 gives.

A second run of the same bench with ``+kp=2 +ki=5 +kl=6`` brought stream 3
down to 27 frames, but the words of streams 0 and 2 then left the 0.1% band
while their levels were pulled back, and the bench reported those two checks
as failed. That is the trade between level recovery and word stability that
the gains table describes.

The same bench also passed with the project's ``sram_sp256x128`` wrapper and
macro model in place of the behavioural memories. To show that the checks
fail, copies of the RTL were run with single faults: reads that win over
writes, pairs 1 and 2 swapped, no measured word, and owed carries dropped
while a frame is in flight. The bench failed on each of them.

The NCO bench ``tests/unit/audio_nco_tb.v`` runs one ``audio_nco`` for 120,000
cycles through FREQ_INIT writes and loop updates, with words that range from
small ones to all ones. After every edge it checks the word, checks that the
count is the exact sum of the words added since reset in 16.8 frames or one
less, and checks that the carry count, the phase and the carries in flight add
up to that sum exactly. It prints PASS or FAIL at the end, and ``make unit``
runs it. Copies of the NCO with bit 15 of the phase inverted, with the carry
out of the low part dropped, or with a wrong count fraction each failed it.
