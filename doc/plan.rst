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
