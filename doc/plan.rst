dptun_rx plan
=============

dptun_rx is the DisplayPort-over-USB4 tunnel receiver of the monitor hub. It
takes the three receive lanes of an asymmetric USB4 link, 32 bits per lane per
``clk_core`` cycle, restores tunnel order across them, removes the tunnel
headers, and delivers the main stream (128 bits a cycle), the SDPs of up to
four MST streams, and audio paced by a recovered clock per stream. The hub
has two instances, one per DP tunnel. It is one flat block in ASAP7 at
1.25 GHz with 18 SRAM macros. The ports and registers are specified in the
interface specification; this plan covers the structure, the clocking, the
floorplan and the budgets that the design is built to.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Instances
     - Function
   * - ``lane_ingress``
     - 3
     - Registers the lane word, checks both header words, writes a
       descriptor into the lane's descriptor queue and gathers the payload
       into 128-bit words in the lane's reorder memory.
   * - ``reorder_merge``
     - 1
     - Keeps the expected sequence number and reads one 128-bit word a cycle
       from the lane whose head matches, cut-through.
   * - ``strip_align``
     - 1
     - Splits by packet type, removes the SDP and audio sub-headers and
       realigns their payload to byte 0.
   * - ``sdp_reassembly``
     - 1
     - Joins SDP fragments per stream, checks parity, stores 32 SDPs per
       stream and sends them out round-robin.
   * - ``audio_unit``
     - 1
     - Jitter buffers, one DPLL and 40-bit NCO per stream, paced output.
   * - ``ahb_regs``
     - 1
     - AHB-Lite slave, configuration image and status snapshot crossings,
       counters.
   * - ``mbist_ctrl``, ``mbist_collar``
     - 1, 18
     - March C- over all macros in parallel.

The units are described in the following sections.

.. include:: units/reorder.rst

.. include:: units/strip_sdp.rst

.. include:: units/audio.rst

.. include:: units/regs_bist.rst

Memories
--------

====================== ===== ================================ =============
Use                    Count Macro                            Size (um)
====================== ===== ================================ =============
Reorder                6     fakeregfile_128x64, 1R1W         8.36 x 33.6
Jitter                 8     fakeram_256x128, 1RW             16.72 x 84.0
SDP store              4     fakeram7_128x64, 1RW             16.72 x 21.6
====================== ===== ================================ =============

Macro area is 6 x 280.9 + 8 x 1,404.5 + 4 x 361.2 = 14,366 um2. Every
macro sits behind a wrapper (``sram_rf128x64``, ``sram_sp256x128``,
``sram_sp128x64``) that holds its BIST collar, a flop on every input with the
collar multiplexer ahead of it, and flops on the read data. A read requested
in cycle t returns data in cycle t + 3. The macros read in 218 ps and need
50 ps of setup and hold; their Liberty is one typical view, so timing derates
them by 10%. The kit's model of the register file has the wrong pins and the
128 x 64 RAM has none, so the project models all three macro types itself with
the LEF's pins.

Clocks and resets
-----------------

``clk_core`` clocks everything but the register bank. ``hclk`` clocks only
the AHB slave, the register bank and the hclk ends of the two crossings.
``rst_core_n`` is asserted asynchronously and released through
``reset_sync``, whose two flops are the only flops with an asynchronous reset;
every other flop uses the synchronized reset synchronously, because ASAP7's
scan flops have no asynchronous reset. ``hresetn`` is used directly as a
synchronous reset in the hclk domain. Each domain's reset also reaches the
other domain's end of the handshakes through its own ``reset_sync``. In
``test_mode`` every ``reset_sync`` passes its raw input on.

Clock gates (``clk_gate``, an ICG cell) sit on register groups with a common
enable. Their test enable is ``test_mode | scan_en``.

Clock structure
---------------

``clk_core`` enters on the north edge and drives a ``BUFx12`` root buffer.
Its sinks are 10,241 flops clocked directly, 304 clock gates with 11,156
flops behind them, and 24 clock pins on the 18 macros. The tree has three
parts, all in LVT buffers with clock wires on M5 to M7:

- The ungated flops get an H-tree of seven levels over their region of about
  120 x 200 um, with segments of 50, 30, 24, 16, 12, 8 and 6 um down to
  leaves of at most 12 flops, each driven by a ``BUFx8``.
- The clock gates are clustered in groups of up to four and fed by a
  three-level H-tree of their own, which the tree builder balances against
  the flop tree. Each gate sits among the register group that it clocks and
  drives a local tree of one or two levels.
- Each macro has its own ``BUFx16f`` outside its pin edge, fed from the
  parent of the leaf that clocks most of the macro's collar flops, so that
  the macro is clocked at the level of its collar. A macro clock pin loads
  25 fF, which is why it does not share a ``BUFx8`` leaf with flops. The
  buffer stands level with the first clock pin, centred on the nearest M5
  ground strap of the core grid beside the pin edge. A register-file
  channel has one or two such straps, which alone feed its rails, and a
  buffer 4.5 um along the rail from its strap gave pass-2's worst VSS drop.

``hclk`` drives a tree of its own over the register area in the north-east.

Leaves hold at most 12 sinks within 30 um. On pass-1's placed database
that needed 434 fewer clock buffers than the tree builder's own choice (20
within 50 um) and left 235 fewer hold misses before repair, at the same
spread. Gate clusters of eight within 60 um widened the spread to 126 ps and
level balancing changed nothing, so neither is used. The own macro buffers
took the clk_core spread from 116 to 88 ps.

=========================== ============ ============ =============
Sinks (clk_core)            Earliest     Mean         Latest
=========================== ============ ============ =============
Ungated flops               474 ps       491 ps       511 ps
Flops behind clock gates    437 ps       484 ps       525 ps
Macro clock pins            481 ps       507 ps       521 ps
=========================== ============ ============ =============

The table is from pass-1's placed database with the tree builder's own
leaves and the own macro buffers, with placement wires at the slow corner
before repair (run cts-try in the runs table), so it is an estimate. The worst clock slew there was 41.6 ps, at a
register file's ``rclk``. The macro pins arrive 0 to 30 ps after the mean
of their collar flops, which hold repair at the macro inputs absorbs. The
routed figures are in the runs record of each pass.

Modes
-----

========= ============================================ ======================
Mode      Case analysis                                Clocks
========= ============================================ ======================
func      test_mode = 0, scan_en = 0, mbist_en = 0     clk_core 0.8 ns, hclk
                                                       2.5 ns, asynchronous
bist      test_mode = 0, scan_en = 0, mbist_en = 1     as func
shift     test_mode = 1, scan_en = 1                   both 10 ns, one tester
                                                       source
========= ============================================ ======================

Budgets
-------

Latency of the first 16 payload bytes of an in-order video packet, from the
lane word that completes them to ``strm_valid``:

.. include:: units/latency.rst

BIST length: March C- is 10 operations per address over 256 addresses, 2,560
cycles, plus the broadcast pipeline (two stages), the read latency (three
cycles) and the controller's start and end states. The measured figure is in
the runs table.

Size: the first synthesis of the complete RTL gives 79,649 logic cells and
12,220 um2 of cells at REORDER_DEPTH 8, and 80,911 cells at 16, against the
planned estimate of 50,000 (9,500 um2). The depth is set to 8, the value
nearest the estimate. The largest parts are the SDP header arrays, the audio
loop registers, the configuration image and status snapshot on both sides of
the crossing, and the BIST collars with their port registers. The outline
follows from that area: (12,220 + 14,366) / 0.53 gives a core of 182.736 x
274.320 um on the row and track grid, 53.04% utilized.

Static IR drop: the specification counts 3 mW for each of the eight 256 x 128
macros and 1.5 mW for each of the ten 128 x 64 macros, 39 mW in all. The
sign-off tool adds these figures to the power that the macros' Liberty gives
for their clock pins, so its drop is pessimistic by that much.

.. include:: units/flow.rst

Release 1.2: clock gates on the macro clock pins
------------------------------------------------

Release 1.2 is a power ECO on the 1.1 final database. The function stays
exactly 1.1's: the 1.1 testbench runs unchanged on the patched RTL. The hub
carries two instances of the block, and the dock's power budget counts both.

Why. The kit's SRAM views charge 1.345 pJ on each rise and each fall of a
macro clock pin, selected or not. In 1.1 each of the 24 macro clock pins
toggles every cycle: 24 x 2.69 pJ x 1.25 GHz = 80.7 mW of run E's 156.3 mW
(run E's sign-off, ``power/instances.tsv``: 80.74 mW of internal power on the
18 macros, all of it on their clock pins). Every wrapper already registers
its macro's enables one cycle ahead of the edge that uses them, so a clock
gate on each pin, enabled by that pin's registered enable, passes exactly
the edges on which the macro does something.

Gates
~~~~~

================ ===== ====== ===================== ====================== =========================
Wrapper          Count Pin    Gate (``clk_gate``)   Enable                 Test input
================ ===== ====== ===================== ====================== =========================
sram_rf128x64    6     wclk   ``u_wclk_gate``       ``we_q``               ``test_en``
sram_rf128x64    6     rclk   ``u_rclk_gate``       ``re_q``               ``test_en``
sram_sp256x128   8     clk    ``u_clk_gate``        ``mem_ce`` (``ce_q``)  ``test_en``
sram_sp128x64    4     clk    ``u_clk_gate``        ``mem_ce`` (``ce_q``)  ``test_en``
================ ===== ====== ===================== ====================== =========================

Each wrapper gains one input, ``test_en``, which the top drives from its
existing ``test_en = test_mode | scan_en``, as for the 304 clock gates of
1.0. The gate is the design's own ``clk_gate`` (an ICG: a latch open while
the clock is low, ANDed with the clock). The enables and the wrappers'
other registers stay as they are; ``sram_sp_regs`` is unchanged.

Why exactly the access edges pass. At edge t the wrapper registers the
collar's request (``we_q <= m_we``, ``re_q <= m_re``, ``ce_q <= m_we |
m_re``), and at edge t + 1 the macro acts on it. The gate's latch is open
while the clock is low between t and t + 1, so it holds ``we_q`` as it was
after edge t, and edge t + 1 reaches the pin if and only if that value is 1.
On an edge whose enable is 0 the macro does nothing. The register file
neither writes nor reads, and the single-port memories neither write nor
read, in the project's models (``tests/models``); the kit's views give only
timing and power. Taking those edges away therefore changes nothing that
the macro does.

Between accesses. With no edge, ``rd_out`` (``rdata_out``) holds the last
word read, as it already did in 1.1 over edges with the enable low. Nothing
reads it there: the register file's ``rdata_q`` loads only when
``rvalid_q``, which is ``re_q`` one cycle later, the cycle after the read
edge; the single-port wrappers load ``rdata_q`` only when ``rcapture_q``,
likewise the cycle after a read edge. The BIST compare reads ``rdata_q``.

Memory BIST. The collar issues one operation a cycle to each macro during a
March element (a read or a write on a register file, an access on a
single-port memory), so the gate passes every edge that carries an
operation, and the register file's two pins are gated apart: write
operations clock ``wclk``, reads ``rclk``. The 128-word macros get no
operation while the controller walks addresses 128 to 255, and their pins
see no edge there. BIST after traffic: the enables are
registered from the collar's multiplexer as in 1.1, so the state that
traffic left in ``we_q``, ``re_q`` and ``ce_q`` lasts one cycle and gates
only the edge that it belongs to. In ``bist`` mode the power is higher than
in ``func``; it is not a sign-off figure.

Scan. ``test_en`` is 1 in shift (``scan_en = 1``) and in every test-mode
capture (``test_mode = 1``), so the gates pass every edge and the macros
are clocked exactly as in 1.1 in both. The gates' latches hold no scan
state; ``we_q``, ``re_q`` and ``ce_q`` stay scan flops in their chains. As
for the 304 existing gates, a fault on a gate's enable input is not
observable with ``test_en`` high.

Resets. The enables reset to 0 synchronously with the wrapper's ``rst``
(the core link reset), so from the second edge of a reset the gates stay closed and the macros
get no edge; in 1.1 they got edges with the enables at 0, which did
nothing. The first edge that samples the reset still passes if an enable
was 1, and the access happens, as in 1.1. The first access after reset: the collar requests at cycle t,
``we_q`` is 1 after edge t, and edge t + 1 writes, as in 1.1. ``hresetn``
reaches no memory wrapper. Before the first reset the enables are unknown
in simulation, and so is the gated clock; a macro model then sees an edge
with an unknown enable, as it saw a real edge with an unknown enable in 1.1,
and the bench judges no output before reset has acted.

Macros with a stopped clock. The macros are static: the kit's views have a
minimum period (157 ps) and no minimum clock rate, and the gated pin sees a
subset of the clock's edges, each with the clock's own high phase, since the
latch is closed while the clock is high.

Cell, drive and place
~~~~~~~~~~~~~~~~~~~~~

Each gate takes the place of the macro's own clock buffer
(``clkbuf_macro_*``, a ``BUFx16f`` beside the pin edge), on the buffer's
input net, the parent of the leaf that clocks the macro's collar. The
buffer and its net go. A register file's buffer drove both pins (50 fF);
there each pin gets a gate of its own (25 fF each), the second in the
nearest free site. Every other 1.1 cell keeps its place (locked through
detailed placement), and the rest of the clock tree is unchanged.

The drive is chosen by the arrival at the pin. A trial
(``eco/sram_clock_gate/trial.tcl``) replaces every buffer by one gate a pin
on the 1.1 final database, places the gates in the nearest free sites with
every 1.1 cell locked (the widest size first, so that every size fits), and
measures the early and late rise arrival and the slew at each pin for each
size of the kit's ICG family (x2 to x5, x2p67DC to x8DC, in LVT, RVT and
SLVT), one corner a session, on placement-estimated wires for 1.1 and for
the trial alike. The ECO takes, for each macro, one size for all of its
pins (so that a register file's ``wclk`` and ``rclk`` stay matched), the one
with the smallest worst change over the four arrivals (SS and FF, early and
late) of those whose slew at every pin is at most 50 ps at TT, 10 ps inside
sign-off's bound on register clock pins, and puts each gate in its trial
site. On run E's database the trial chose:

================ ============================= =============================
Pins             Gates (SLVT)                  Change of arrival, trial
================ ============================= =============================
Jitter clk (8)   ICGx5p33DC, ICGx6p67DC,       SS -1.1 to +2.0 ps, FF -1.3
                 ICGx8DC                       to +3.2 ps
SDP store clk    ICGx5p33DC, ICGx6p67DC,       SS -2.0 to +2.0 ps, FF -2.1
(4)              ICGx8DC                       to +2.0 ps
Reorder wclk,    ICGx5                         SS +0.2 to +3.7 ps, FF -0.7
rclk (12)                                      to +2.7 ps
================ ============================= =============================

A first trial, with the gates on the buffers' own locations and lumped
loads on the new nets against 1.1's extracted wires, had found no size
within 5 ps at both corners (12 pins 5.5 to 10.3 ps away, late at SS and
early at FF). Part of that came from comparing two wire models, which the
placed trial avoids. The routed change of each pin is in the 1.2 ECO's
record.

The paths into and out of the macros have room for moves of up to 10 ps in 1.1 (run
E's database, the sign-off SPEFs, func mode):

=============================== ================== ==================
Worst slack, 1.1, func          Into the macros    Out of the macros
=============================== ================== ==================
Setup, SS                       +273.9 ps          +383.0 ps
Hold, SS                        +69.9 ps           +159.2 ps
Hold, FF                        +9.8 ps            +159.7 ps
=============================== ================== ==================

An early macro clock at FF adds to the hold slack into the macro and takes
from the hold out of it; a late one at SS adds to the setup into the macro
and takes from the hold into it and the setup out of it. A move of 10 ps
keeps every one of those above the block's own margins (+10 ps setup at SS,
+5 ps hold at FF) but one: the hold into ``u_jitter_mem_s2_a`` at FF has 4.8
ps above the margin, so its clock must not arrive more than 4.8 ps later at
FF. The record gives each pin's change after routing and these slacks in
func, bist and shift.

The enable reaches each gate on the net that drives the macro's own enable
pin in 1.1 (``we_q`` to ``wen_in``, ``re_q`` to ``ren_in``, ``ce_q`` to
``ce_in``), so the gate and the macro see one register. Synthesis merged the
equal enable registers of each macro pair (``_lo`` and ``_hi``, ``_a`` and
``_b``), so one enable net feeds two macro pins and two gates. The enable
register's leaf is not always under the gate's tap, so the enable's setup
and hold at the gate are checked directly, to every gate's ``ENA`` at SS and
FF in func, bist and shift; with the gates inserted on the 1.1 placement and
estimated wires they read at least +314.7 ps of setup at SS and +102.0 ps of
hold at FF in func. The test input joins the ``test_en`` net of the nearest
existing gate.

Power
~~~~~

The workload is the same, and so are its accesses. Run E's activity gives
the share of cycles with each registered enable high: 0.158 to 0.160 for
each register file's ``wen_in`` and ``ren_in``, 0.0036 to 0.0041 for the six
jitter memories of streams 0 to 2 and 0 for stream 3's two, and 0.0013 to
0.0031 for the SDP stores. Each access costs one rise and one fall of one
pin, 2.69 pJ:

============================ ============ ============================
Group (TT, workload)         Run E (1.1)  Expected 1.2
============================ ============ ============================
Reorder clock pins (12)      40.4 mW      6.4 mW
Jitter clock pins (8)        26.9 mW      0.08 mW
SDP store clock pins (4)     13.4 mW      0.02 mW
Macros in all                122.1 mW     47.8 mW (of which 39.0 mW
                                          is the specification's
                                          fixed figure, 2.3 mW leakage)
Clock network                14.0 mW      about 13.6 mW
Sequential                   17.3 mW      17.3 mW
Combinational                2.9 mW       2.9 mW
Total                        156.3 mW     about 81.6 mW
============================ ============ ============================

The macro figures are estimates on the kit's typical-only SRAM view. All of
the 74 mW saved on the macros rests on that view charging every clock edge
of an unselected macro. The clock network's own change is the 18 buffers
(0.55 mW in run E, with the switching of their pin loads) against 24 gates
that see every clock edge at their input, about 0.1 mW by their Liberty,
and pass about one edge in six, or fewer, to their 25 fF load.

Memory BIST clocks the macros almost as often as 1.1 did, so the static IR
drop of the 1.2 sign-off, taken at the func workload, no longer bounds BIST
mode; 1.1's drop, on the same grid, does. The step in supply current when a
BIST pass starts every macro in one cycle (about 74 mW) is not analysed.

Hold stage. Where a gate moves its pin's clock later than the paths into
the macro allow, the ECO keeps the block's margin on the data side, not on
the clock: ``eco/sram_clock_gate/hold.tcl`` reads the routed ECO database
with its own extracted wires at the fast corner alone and puts one delay cell
(the flow's smallest hold cell that lifts the pin 3 ps over the target) ahead
of each macro input whose hold slack lies below 6 ps, the +5 ps margin and
1 ps more. Every other cell stays locked, and only the new cells' nets and
the nets that straddle a gcell line over their own pins are routed again. The
cell count is bounded by the goal below (30 cells, of which the gates take
24), and the stage stops with an error if more pins need a cell. The setup
into the macros (+273.9 ps at SS in 1.1) takes the cell's delay with room to
spare.

No test of the block's ports sees a gate that is stuck open, since the
extra edges do nothing; only power does. So the record checks each gated
pin's toggle rate in the workload's activity against its enable's share of
cycles.

Gate checks. The held bench sees a macro only through the data that it
returns, so the gating rules above are also checked at the macros, in
simulation. ``eco/sram_clock_gate/gate_check.sv`` binds a checker to each
clock pin of the project's macro models (``wclk`` and ``rclk`` of each
register file, ``clk`` of each single-port macro). A run fails when an edge
reaches a macro clock pin with that port's enable (``wen_in``, ``ren_in`` or
``ce_in``) low, or when an edge reaches one from the second ``clk_core``
edge after ``rst_core_n`` falls until it rises again; neither rule applies
while ``test_mode`` or ``scan_en`` is high, since ``test_en`` then opens
every gate. The checkers read only the macro's pins and the bench's clock,
reset and test signals, so they need no name inside a wrapper. They run with
the held bench unchanged (``test=resets``, ``test=workload``,
``test=bist``), as the 1.2 sign-off configuration's extra bench, which
counts for its coverage and mutants but not at a release.

ECO goals, set from this plan before the first ECO run: 24 cells added and
a few repair buffers on the enable and test nets (at most 30), the 18
buffers removed (at most 18), no cell moved, at most 350 nets routed again
(the 24 new clock nets, the 18 buffer input nets, the 24 enable nets, the
test nets, and the nets that touch a pin on a gcell line, 173 in 1.1's ECO),
power at most 83.0 mW and macro power at most 48.5 mW.

Release 1.3: BIST start across a core reset
-------------------------------------------

Release 1.3 is a logic ECO on the 1.2 final database. A pass starts on a
rising edge of ``mbist_start`` itself, seen while ``mbist_en`` is 1, and a
core reset never starts one. The interface specification (Memory BIST) says
that every start gives one pass and that no reset starts one.

The start pin. In ``mbist_ctrl`` the pins' synchronizer ``pin_sync`` is not
reset, so it keeps following both pins while ``rst`` is high, and the edge
flop ``start_pin_seen_q`` resets to 1. At the release the synchronizer
already shows the pin's level and the edge flop reads "seen high", so a pin
held high across the reset gives no edge. Once the pin has been seen low,
its next rise starts a pass, as before. ``mbist_en`` rising while the start
pin is high still starts nothing, because the edge flop follows the pin
whatever ``mbist_en`` is. ``sync_2ff`` takes a parameter ``RESET``, 1 by
default, so every other synchronizer keeps its reset.

================================ ======================= =======================
Register                         1.2                     1.3
================================ ======================= =======================
``u_mbist.pin_sync.meta[1:0]``   reset to 0              no reset
``u_mbist.pin_sync.sync[1:0]``   reset to 0              no reset
``u_mbist.start_pin_seen_q``     reset to 0              reset to 1
================================ ======================= =======================

Other edge detectors. The BIST_CTRL toggle has the same shape, a toggle
flop in hclk and an edge flop behind a synchronizer in clk_core. Both ends
are cleared by the same two resets (``hclk_link_rst`` and
``core_link_rst``), to 0, so the core end leaves reset reading the cleared
toggle and gives no pulse, for resets of at least two hclk cycles (Register
bank and memory BIST, Resets). It stays as it is. The two four-phase
handshakes compare levels, not edges, and a core reset sends the image
again by design. No other flop in the RTL takes an edge behind a reset
synchronizer.

ECO. The five flops keep their cells, places, clocks and scan positions;
only their D inputs change. The resynthesized netlist names them by their
new reset kind (``$_DFF_P_``, ``$_SDFF_PP1_``), so ``eco/bist_start/eco.tcl``
finds each by its name without the kind. Their fan-in cones are matched
against the database: a cone cell whose function and input signals the
database already has (the reset mux of ``core_rst``) is taken from it, a
buffer is the signal it buffers, and the rest is copied beside the flops on
the nearest buffered copy of each input. The five reset gates ahead of the
flops then drive nothing and are removed. A trial of this matching on the
1.0.1 placement copied an inverter on each synchronizer stage and one NAND
on the edge flop, and removed the five gates. New nets get the 1.1 ECO's
repair of slew, load and hold with every other cell and net held.

ECO goals, set from this plan before the first ECO run: at most 12 cells
added (the three copies and repair buffers), at most 12 removed (the five
gates and any buffer that fed only them), no cell moved, at most 300 nets
routed again, and the 1.2 power goals.
