Register bank and memory BIST
=============================

The register bank (``ahb_regs``) is an AHB-Lite slave on ``hclk`` that holds the
receiver's configuration, sends it to ``clk_core`` as one image, counts the
receive events in ``clk_core`` and brings the counts and status back to
``hclk`` as a snapshot. The memory BIST controller (``mbist_ctrl``) runs one
March C- pass over all 18 SRAM macros at once.

``ahb_regs`` is built from these modules:

============== ======================================================
Module         Contents
============== ======================================================
ahb_slave      AHB-Lite protocol, configuration registers, read mux
cfg_sync       configuration image handshake, hclk to clk_core
status_sync    status snapshot handshake, clk_core to hclk
core_counters  event counters in clk_core
============== ======================================================

Ports
-----

``ahb_regs``:

===================== ===== ====== =================================================
Port                  Width Dir    Description
===================== ===== ====== =================================================
hclk                  1     in     AHB clock
hresetn               1     in     AHB reset, synchronous use
crst_in_hclk          1     in     ``rst_core_n`` synchronized to hclk (active high)
hsel                  1     in     AHB-Lite
haddr                 12    in     AHB-Lite, byte offset
htrans                2     in     AHB-Lite, only bit 1 is used
hwrite                1     in     AHB-Lite
hsize                 3     in     AHB-Lite
hburst                3     in     AHB-Lite, not used
hprot                 4     in     AHB-Lite, not used
hwdata                32    in     AHB-Lite
hready                1     in     AHB-Lite bus ready
hreadyout             1     out    AHB-Lite, from a flop
hrdata                32    out    AHB-Lite, from a flop
hresp                 1     out    AHB-Lite, OKAY (0) in 1.0; from a flop in 1.1
clk_core              1     in     core clock
core_rst              1     in     core reset, synchronous use
hrst_in_core          1     in     ``hresetn`` synchronized to clk_core (active high)
test_en               1     in     clock gate test enable (test_mode | scan_en)
cfg_open              1     out    image loaded since the last reset of either domain
cfg_rx_en             1     out    cfg_open & CTRL.rx_en, for the lanes' ``cfg_open``
cfg_hop_id            8     out    HOPID
cfg_stream_en         4     out    STREAM_EN
cfg_gap_limit         8     out    GAP_LIMIT
cfg_skew_timeout      16    out    SKEW_TIMEOUT
cfg_start_level       9     out    AUD_START
cfg_kp_shift          5     out    DPLL_GAIN[4:0]
cfg_ki_shift          5     out    DPLL_GAIN[12:8]
cfg_kl_shift          5     out    DPLL_GAIN[20:16]
cfg_freq_init         128   out    FREQ_INIT0..3, stream s in [32s+31:32s]
ev_hdr_err            3     in     lane l in bit l
ev_drop               3     in     lane l in bit l
ev_discard            3     in     lane l in bit l
ev_trunc              3     in     lane l in bit l
ev_overlen            3     in     lane l in bit l
ev_late               1     in     merge
ev_skip               1     in     merge, with skip_count
skip_count            8     in     numbers skipped, added to MERGE_SKIP
ev_parity             1     in     SDP
ev_frag               1     in     SDP
ev_full               1     in     SDP
ev_underflow          4     in     stream s in bit s
ev_overflow           4     in     stream s in bit s
aud_level             36    in     jitter buffer level, stream s in [9s+8:9s]
aud_freq              160   in     NCO word, stream s in [40s+39:40s]
aud_running           4     in     audio_unit ``running``, stream s in bit s
bist_start_req        1     out    one-cycle BIST start pulse in clk_core
bist_done             1     in     mbist_ctrl ``mbist_done``
bist_fail_any         1     in     mbist_ctrl ``mbist_fail``
bist_running          1     in     mbist_ctrl ``bist_active``
bist_result           18    in     mbist_ctrl ``result``
===================== ===== ====== =================================================

Connect ``cfg_rx_en`` to the ``cfg_open`` input of every ``lane_ingress``.
``cfg_open`` itself is for units that must not see CTRL.rx_en. The event
inputs are registered once on entry. Every other clk_core input is sampled
directly into the snapshot.

``mbist_ctrl`` (all clk_core):

============== ===== ====== ==========================================================
Port           Width Dir    Description
============== ===== ====== ==========================================================
clk            1     in     clk_core
rst            1     in     core_rst
mbist_en       1     in     pin, synchronized inside
mbist_start    1     in     pin, synchronized inside, rising edge starts when mbist_en
reg_start      1     in     ``ahb_regs`` ``bist_start_req``
bist_active    1     out    high from start to done
bist_clear     1     out    one-cycle pulse at start, clears the collars' fail bits
bist_req       1     out    operation valid
bist_we        1     out    write (1) or read (0)
bist_cmp       1     out    read with compare
bist_data      1     out    data background bit
bist_addr      8     out    address
bist_fail      18    in     collars' sticky fail bits, macro numbering as BIST_RESULT
mbist_done     1     out    pass finished, sticky until the next start or ``rst``
mbist_fail     1     out    OR of the fail bits at done
result         18    out    fail bits, registered
============== ===== ====== ==========================================================

Every output of both units comes from a flop.

Register map
------------

Offsets are ``haddr[11:0]``. Only aligned word accesses (``hsize`` = 2,
``haddr[1:0]`` = 0) reach a register. Any other size, an unaligned address
and every unmapped offset read 0 and ignore writes. Writes to read-only
registers are ignored. Release 1.0 answers all of these with OKAY. Release
1.1 answers them with ERROR, as the interface specification states.

================= ====== ==== ============ ===================================================
Register          Offset Type Reset        Fields
================= ====== ==== ============ ===================================================
ID                0x000  RO   0x44545258
CTRL              0x004  RW   0x1          [0] rx_en
HOPID             0x008  RW   0x00         [7:0] hop_id
STREAM_EN         0x00C  RW   0xF          [3:0]
GAP_LIMIT         0x010  RW   16           [7:0]
SKEW_TIMEOUT      0x014  RW   256          [15:0]
AUD_START         0x018  RW   128          [8:0]
DPLL_GAIN         0x01C  RW   0x000C0804   [4:0] kp_shift, [12:8] ki_shift, [20:16] kl_shift
FREQ_INIT0..3     0x020  RW   0            [31:0], one word per stream, 4 bytes apart
CFG_STATUS        0x030  RO   0            [0] image loaded, [1] image transfer pending
BIST_CTRL         0x034  WO                [0] write 1 to start a pass, reads 0
BIST_STATUS       0x038  RO   0            [0] done, [1] fail, [2] running
BIST_RESULT       0x03C  RO   0            [17:0] fail per macro
LANEl_HDR_ERR     0x040  RO   0            [15:0], lane l at 0x040 + 0x10*l
LANEl_DROP        0x044  RO   0            [15:0]
LANEl_DISCARD     0x048  RO   0            [15:0]
LANEl_TRUNC       0x04C  RO   0            [15:0]
LANE_OVERLEN      0x070  RO   0            [7:0] lane 0, [15:8] lane 1, [23:16] lane 2
MERGE_LATE        0x074  RO   0            [15:0]
MERGE_SKIP        0x078  RO   0            [15:0] sum of skip_count
SDP_ERR           0x07C  RO   0            [7:0] parity, [15:8] fragment, [23:16] store full
AUDs_ERR          0x080  RO   0            [7:0] underflows, [15:8] overflows, s at 0x080 + 4s
AUDs_LEVEL        0x090  RO   0            [8:0] level, [31] running, s at 0x090 + 4s
AUDs_FREQ_LO      0x0A0  RO   0            [31:0] NCO word, s at 0x0A0 + 8s
AUDs_FREQ_HI      0x0A4  RO   0            [7:0] NCO word bits 39:32
================= ====== ==== ============ ===================================================

Registers 0x000 to 0x030 are in hclk and read back at once. CFG_STATUS[0]
is set when the core has acknowledged an image after the last reset of
either domain. CFG_STATUS[1] is set from the data phase of a configuration
write until the core has captured an image that contains it, so you can
poll CFG_STATUS until it reads 1 to know that your configuration is in use.

Registers from 0x038 up read the hclk copy of the status snapshot. Counters
are 16 or 8 bits wide, wrap, and clear on ``rst_core_n`` only. A read returns
the last snapshot that has arrived, whole, while the next one is in flight.
After a core reset, and only then, these registers read 0 until the first
snapshot taken after that reset arrives.

AHB timing
----------

The address phase (``hsel``, ``htrans[1]``, ``hwrite``, ``hsize``, ``haddr``,
``hready``) is decoded straight into the ``hreadyout`` and ``hrdata`` flops at
the edge that ends it. A read therefore returns its data in the next cycle
with no wait state, and IDLE and BUSY transfers get a zero-wait OKAY.
Configuration writes take ``hwdata`` at the end of their data phase, which
never has a wait state.

In release 1.1 the same decode also flags an access that no register takes
(``bad_access``). It clears ``hreadyout_q`` for the first ERROR cycle and
sets ``hresp_q``, which holds for the second cycle while ``hreadyout_q`` is
low. A legal access never sets ``bad_access``, and an erroring one never sets
``write_q``, so an ERROR and the read-after-write wait state never meet in
one cycle.

A read has one wait state when its address phase overlaps the data phase of
a write to the same configuration register (0x004 to 0x02C). The read data
is then loaded in the extra cycle, from the register that has just been
written:

===== ================ ================ ========= ==============
Cycle Address phase    Data phase       hreadyout hrdata
===== ================ ================ ========= ==============
1     write HOPID
2     read HOPID       write HOPID      1
3     next, held       read HOPID       0
4     next, held       read HOPID       1         new HOPID
5     following        next             1
===== ================ ================ ========= ==============

Reads of any other register, including CFG_STATUS after a write, stay
zero-wait. An erroring write or a BIST_CTRL write adds no wait state.
``hreadyout`` is high during reset.

Configuration handshake
-----------------------

The configuration registers form one image (188 bits plus rx_en). The hclk
side marks the image dirty on every configuration write and on the release
of either reset. When the link is idle it copies the image into a hold
register and raises ``req`` in the same edge. The hold register does not
change while ``req`` is up, so writes that arrive during a transfer only
set dirty again and are sent, coalesced, by the next transfer. The last
image written always arrives.

The handshake is four-phase with one ``sync_2ff`` in each direction. Edges
are counted from the write's data phase (H0 = the hclk edge that writes the
register, C1 = the first clk_core edge after H1):

=================== ===================================================== ====================
Edge                Action                                                Signals
=================== ===================================================== ====================
H0                  register written, dirty set                           dirty = 1
H1                  hold loaded, request raised                           req = 1, dirty = 0
C1, C2              request synchronized
C3                  image captured, outputs change, acknowledge raised    cfg_* valid, ack = 1
next 2 hclk edges   acknowledge synchronized
next hclk edge      request dropped, image counted as loaded              req = 0, loaded = 1
3 core edges later  request low synchronized, acknowledge dropped         ack = 0
3 hclk edges later  acknowledge low synchronized, next transfer can start
=================== ===================================================== ====================

From H0 the core outputs change after 1 hclk cycle plus 2 to 3 clk_core
cycles (4.4 to 4.9 ns in the ``regs_tb`` run, 5.7 ns at most). CFG_STATUS
shows the image loaded 4 hclk cycles after H0 (10 ns in that run), or one cycle more
when a synchronizer misses its first sample. A complete handshake takes
6 hclk cycles from one transfer start to the next, so 24 back-to-back writes
to one register gave 5 image loads in ``regs_tb``.

Status handshake
----------------

The core side takes a snapshot of every counter, ``aud_level``, ``aud_freq``,
``aud_running`` and the BIST results in the same edge as it raises its
request, and repeats this as soon as the previous handshake has completed.
The hclk side copies the snapshot on the rising synchronized request:

=================== ================================================= =======
Edge                Action                                            Signals
=================== ================================================= =======
C0                  snapshot taken, request raised                    req = 1
next 2 hclk edges   request synchronized
next hclk edge      snapshot copied, acknowledge raised               ack = 1
3 core edges later  acknowledge synchronized, request dropped         req = 0
3 hclk edges later  request low synchronized, acknowledge dropped     ack = 0
3 core edges later  acknowledge low synchronized, next snapshot taken req = 1
=================== ================================================= =======

A snapshot reaches the hclk copy 3 hclk edges after it is taken and is
replaced about 8 hclk cycles later. In the worst case, with every
synchronizer missing its first sample, a handshake takes 26.4 ns and a value
read is at most 39 ns (16 hclk cycles) old at the end of its data phase.
The specification allows 64 hclk cycles. In the ``regs_tb`` run the oldest
value read was 23.9 ns (10 hclk cycles) old.

Constraints
-----------

The data of both handshakes is held stable from the request until it is
captured, and is captured at least two destination edges after the request
is launched. Constrain the paths from the ``cfg_sync`` hold register to the
core image register with ``set_max_delay -datapath_only`` of one clk_core
period (0.8 ns), and the paths from the ``status_sync`` snapshot register to
the hclk copy with one hclk period (2.5 ns). Constrain the input of every
``sync_2ff`` the same way, by its destination clock. All other paths between
the two clocks are false.

Clock gates
-----------

Groups of 16 or more flops with a rare enable are clocked through
``clk_gate``, with ``test_en`` forcing the clock on:

=============================== ===== ========================================
Group                           Flops Enable
=============================== ===== ========================================
SKEW_TIMEOUT, FREQ_INIT0..3     144   write to the register, or hresetn low
image hold register (hclk)      189   transfer start
core image                      188   capture, or core-side link reset
core snapshot                   557   snapshot start
hclk snapshot copy              557   snapshot capture
16-bit counters (14)            224   registered event, or core_rst
=============================== ===== ========================================

In test mode every gated group loads each cycle, so the counters count
every cycle and the image registers follow their inputs.

Resets
------

Every handshake end is reset by either domain's reset, each synchronized to
its own side: ``~hresetn | crst_in_hclk`` on the hclk side and
``core_rst | hrst_in_core`` on the core side. The AHB registers use
``hresetn`` only and the counters ``core_rst`` only.

======================== ============================================ ============================================
Item                     hresetn alone                                rst_core_n alone
======================== ============================================ ============================================
AHB registers            reset values                                 kept
both link ends           reset, image marked dirty                    reset, image marked dirty
core image               reset values, cfg_open and cfg_rx_en low     reset values, cfg_open and cfg_rx_en low
image sent after release reset values                                 the registers' current values
counters                 kept                                         cleared
status registers         keep the last snapshot                       read 0 until a new snapshot arrives
BIST controller          not affected                                 reset, a running pass stops
BIST start pulse         none                                         none
======================== ============================================ ============================================

Each side accepts from the first cycle after its own reset:

* The slave accepts an address phase in the first hclk cycle with
  ``hresetn`` high, so the edge that samples ``hresetn`` high also accepts
  a transfer.
* The hclk side of the image link raises its request in the first hclk edge
  that sees both ``hresetn`` and ``crst_in_hclk`` released.
* The core side of each link samples the request from the first clk_core
  edge after ``core_rst`` and ``hrst_in_core`` are both low, and the status
  link takes its first snapshot at that edge.
* The counters count an event present in the first clk_core cycle after
  ``core_rst`` falls.
* ``mbist_ctrl`` accepts a start from the first clk_core cycle after
  ``core_rst`` falls.

Both resets must stay asserted for at least two hclk cycles. A shorter
``rst_core_n`` pulse could release the core side before the hclk side has
seen it. At power-up ``rst_core_n`` must be asserted, because the status
registers' valid flag is reset by it alone.

Memory BIST
-----------

A pass is started by a rising edge on the ``mbist_start`` pin while
``mbist_en`` is 1 (both pins go through a ``sync_2ff``), or by a write of 1 to
BIST_CTRL. A start while a pass is running is ignored. In release 1.3 the
pins' synchronizer is not reset and the edge flop ``start_pin_seen_q`` resets
to 1, so an edge counts only once the pin has been seen low after a reset,
and a pin held high across a core reset starts nothing. In releases 1.0 to
1.2 both are reset to 0, and such a reset starts a pass when it ends. The write toggles a
flop in hclk. The core synchronizes the toggle and turns each change into
one ``bist_start_req`` pulse, 2 to 3 clk_core cycles after the write's
data phase.

The pass is March C- over addresses 0 to 255, one operation per cycle, for
all 18 macros in parallel. Macros of 128 words ignore addresses 128 to 255
in their collars. A pass overwrites every macro, so start it from the
register only while the receive path is idle.

======= ========== ============ ==========
Element Order      Operations   Cycles
======= ========== ============ ==========
M0      up         w0           256
M1      up         r0, w1       512
M2      up         r1, w0       512
M3      down       r0, w1       512
M4      down       r1, w0       512
M5      up         r0           256
======= ========== ============ ==========

A start pulse in cycle 0 gives ``bist_clear`` and the first write in
cycle 1, and the last read in cycle 2560. The controller then waits 8 cycles
before it takes the result. They cover two broadcast stages, three cycles of
read latency, the collar compare and the result register, and leave 2
cycles for a register on the fail return path. ``mbist_done`` rises and
``mbist_fail`` is valid in cycle 2569, and ``bist_active`` falls in that
cycle. A start from the pin adds the 2 cycles of the synchronizer (2571 in
``mbist_tb``). The specification's limit is 4000.

``result`` follows the collars' sticky bits one cycle late, so it is
cleared at the start of a pass and is final at done. ``mbist_fail`` is
their OR, taken at done. BIST_STATUS and BIST_RESULT read these through the
status snapshot.

Verification
------------

``tests/unit/regs_tb.v`` drives a pipelined AHB master and builds the
cross resets with ``reset_sync``, as the top does. It checks every register against a
model, the read-after-write wait state, other sizes and unmapped offsets,
first-cycle access after ``hresetn``, coalesced writes, a second write at
every offset from the transfer start, each reset alone during
configuration traffic, every counter with random events, the 8-bit and
16-bit wrap, discard counting from the first cycle after a core reset, the
snapshot age and the BIST start pulses.

``tests/unit/mbist_tb.v`` checks every operation of the pass against an
independent list, with behavioural collars of 3-cycle read latency. It runs
a clean pass, a stuck-at fault, an address fault that only a down element
finds, a fault that only the last read finds, a start while running, and a
reset during a pass. In release 1.3 it also checks that ``mbist_en`` rising
under a high start pin and a reset with both pins held high start nothing.
