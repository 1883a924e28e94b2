Integration notes
=================

This page is for you if you place dptun_rx in the hub. The hub has two
instances, one per DP tunnel, each an identical hard block with its own
clocks, resets, AHB select and test pins.

Hand-off views
--------------

``make handoff`` builds every view of the block into ``build/handoff/``:

============================ ===============================================
View                         Contents
============================ ===============================================
``dptun_rx.gds``             Layout, macros as black boxes
``dptun_rx.lef``             Abstract with pins and obstructions
``dptun_rx_<corner>.lib``    Timing views, one per corner, each written in a
                             session of its own
``dptun_rx.v``               Final netlist, scan stitched
``dptun_rx_<corner>.spef``   Extracted parasitics
``dptun_rx_<mode>.sdc``      The constraints of each mode
``dptun_rx_scan.txt``        Scan chains: ports, lengths and flop order
``dptun_rx_bist.txt``        BIST description: macros, bit order, sequence
``dptun_rx_west_pins.txt``   West pins in fabric order, with layer and
                             position
============================ ===============================================

Placement and pins
------------------

The outline is a fixed rectangle, 1.5 times as tall as it is wide, whose
long west side faces the adapter fabric. Every wide port is on the west edge,
north to south in fabric order: lanes 0 to 2, stream egress, audio egress of
streams 0 to 3, SDP egress. The pins alternate between M4 and M6. The north
edge holds the AHB port, clocks, resets, and the scan and BIST pins. The east
and south edges have no pins. The pin list in fabric order, with positions,
is ``dptun_rx_west_pins.txt``.

Signal routing inside the block uses M1 to M7. M8 and M9 carry its power
grid, and its supply pins are on M9, where the hub's grid lands. Keep hub
signal routing over the block off M8 and M9.

Clocks and budgets
------------------

Drive ``clk_core`` at 1.25 GHz and ``hclk`` at 400 MHz; the two are
asynchronous. The block's port budgets assume the fabric side of each
interface as follows, counted from the clock's mean arrival at the block's
port registers:

=================== ========= ===========================================
Interface           Budget    The fabric must deliver or capture within
=================== ========= ===========================================
Lane inputs         360 ps    input delay of 360 ps after the clock edge
Stream egress       320 ps    output delay of 320 ps, ready likewise
Audio egress        400 ps    output delay of 400 ps, ready likewise
SDP egress          440 ps    output delay of 440 ps, ready likewise
AHB                 1.0 ns    input and output delay of 1.0 ns on hclk
=================== ========= ===========================================

The timing views include the block's clock insertion delay. Balance the
fabric's clock to the block's port registers, not to the clock pin.

Resets
------

Assert ``rst_core_n`` asynchronously; the block releases it internally two
``clk_core`` edges after it rises. Release ``hresetn`` synchronously to
``hclk``. Both must be low for at least two cycles of their own clock at
power-up. Either reset alone is allowed at any time. What each does, and
when each port accepts its first transfer afterwards, is in the interface
specification under Resets.

Configuration
-------------

After reset the lanes stay closed until the configuration image has reached
the core, which takes a few ``hclk`` cycles. Program HOPID and STREAM_EN
before traffic starts, or accept the reset values (HOPID 0, all streams).
Every configuration write is applied in the core as one image. Poll
CFG_STATUS bit 1 until it is 0 to know that the last write has been applied.

Test
----

Memory BIST: set ``mbist_en`` and pulse ``mbist_start`` (or write BIST_CTRL),
wait for ``mbist_done``, then read ``mbist_fail`` or BIST_RESULT. Stop
functional traffic first: a pass overwrites every macro.

Scan: 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Hold ``test_mode``
and ``scan_en`` at 1 and drive both clocks from one tester clock of 10 ns.
The chains invert at every flop (the ASAP7 scan flop has only an inverted
output); the chain file marks the parity. A lockup latch sits wherever a
chain passes between the ``hclk`` and ``clk_core`` domains.

Power
-----

Static IR drop inside the block is at most 3% per rail at the specification's
macro power (3 mW for each 256 x 128 and 1.5 mW for each 128 x 64 macro).
In the hub the limit for the whole path from bump to cell is shared between
the levels, since their drops add: the block's share is what its sign-off
measured (see the runs table), and the hub's grid gets the rest.
