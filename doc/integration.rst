Integration notes
=================

dptun_rx is a hard block of 187.056 x 278.640 um with 18 SRAM macros, two
clocks (``clk_core`` at 1.25 GHz and ``hclk`` at 400 MHz), its own resets,
AHB-Lite slave and test pins. The hub takes two instances, one per DP tunnel,
each with its long west edge against the adapter fabric. This page tells you
how to place and connect them and what the block assumes of the chip. The
ports and registers are specified in the interface specification.

The figures below come from pass-1 (commit 95d2d24), which is not signed off:
setup misses by 12.1 ps at the slow corner, hold by 0.24 ps at the fast
corner, and clock slew and nine slow-corner slews are over their limits (see
the run record, First full pass to GDS and sign-off). Each table names the
run that made its figures, so that they can be replaced from the next pass.
"Sign-off" means the sign-off run of pass-1's final database, and "hand-off"
means ``make handoff`` run on that same database.

Hand-off views
--------------

``make handoff`` writes every view from the final database into
``build/handoff/`` and stops on the first view that fails its check.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Contents
     - Checked by
   * - ``dptun_rx.gds``
     - Layout. The kit has no layout for the SRAM macros, so the cells
       ``fakeregfile_128x64``, ``fakeram_256x128`` and ``fakeram7_128x64``
       are empty. Your merge must fill these three cells with the
       memories' own layout under the same names.
     - The hand-off stops unless the top cell is ``dptun_rx`` and exactly
       these three cells are empty.
   * - ``dptun_rx.lef``
     - Abstract: outline, pins, supply pins on M9, obstructions on M1 to M7.
     - ``scripts/check_lef.tcl`` against the database.
   * - ``dptun_rx.v``
     - Netlist with the scan chains, without supply pins and without taps,
       fillers and decaps, for simulation and timing.
     - Written by the final stage. Sign-off proved the netlist of the same
       database equivalent and simulated it.
   * - ``dptun_rx_pg.v``
     - Netlist with ``VDD`` and ``VSS`` as ports and on every cell, taps,
       fillers and decaps included, for LVS.
     - Written by OpenROAD from the database. No LVS was run on it here.
   * - ``dptun_rx_<corner>.lib``
     - Timing views at SS, TT and FF, func mode, clock trees built.
     - Read back; every port must be a pin.
   * - ``dptun_rx_<corner>.spef``
     - Parasitics, one file per corner.
     - Every driver with loads annotated.
   * - ``dptun_rx_<mode>.sdc``
     - Constraints of the func, bist and shift modes.
     - Read back into the final netlist without a warning.
   * - ``dptun_rx_scan.txt``
     - Scan chains: ends, lengths, domains, lockup, flop order, shift
       settings.
     - ``scripts/check_scan.tcl`` on the final database first.
   * - ``dptun_rx_bist.txt``
     - Memory BIST: March elements, cycles, pins, registers, and the
       ``BIST_RESULT`` bit of each macro with its place.
     - Each macro looked up in the database.
   * - ``dptun_rx_west_pins.txt``
     - Every west pin north to south with direction, layer and position.
     - ``scripts/check_west_pins.tcl`` against the interface specification.

Placing the instances
---------------------

The die is 187.056 um wide and 278.640 um tall, and the core is inset by
2.16 um on every side. Pins are on the west and north edges only: every data
port on the west edge, and the AHB port, clocks, resets, scan and BIST pins on
the north edge, over its east third. The east and south edges have none.

The abstract allows two orientations, because only these keep the west pins
facing the fabric (``SYMMETRY X``):

=============== ============================================================
Orientation     Result
=============== ============================================================
R0 (N)          Fabric order north to south, control pins on the north edge.
MX (FS)         Mirrored about the x axis. A pin at height y moves to
                278.640 - y, so the fabric order runs south to north
                (``lane0_valid`` 3.156 um above the south edge, ``sdp_id[1]``
                at the top) and the control pins are on the south edge.
=============== ============================================================

MY and R180 would put the data pins on the east edge and are not allowed.
Connect the pins by name. If the fabric's port order is fixed north to
south, place both instances R0. Stacked along the fabric, an R0
instance below an MX instance brings both control edges together, so that
the AHB, clock, reset and test wiring of the two meets between them.

The west pins alternate between M4 (0.192 x 0.024 um) and M6
(0.256 x 0.032 um) at a pitch of 0.404 to 0.508 um. The groups, north to
south, as ``flow/handoff.tcl`` listed them from pass-1's final database
(pin centres):

=========== ===== ========== ================== =================
Group       Pins  Order      North end (um)     South end (um)
=========== ===== ========== ================== =================
``lane0_*`` 35    0 to 34    275.484            259.932
``lane1_*`` 35    35 to 69   259.472            243.984
``lane2_*`` 35    70 to 104  243.516            227.964
``strm_*``  150   105 to 254 227.472            159.420
``aud0_*``  68    255 to 322 158.992            128.364
``aud1_*``  68    323 to 390 127.888            97.260
``aud2_*``  68    391 to 458 96.848             66.204
``aud3_*``  68    459 to 526 65.744             35.148
``sdp_*``   70    527 to 596 34.704             3.180
=========== ===== ========== ================== =================

Within a group the order is that of the interface specification, each bus
from bit 0. The 135 north pins run west to east from ``hsel`` at x = 126.300
um to ``mbist_fail`` at x = 183.900 um, alternating between M5 and M7.

The abstract obstructs M1 to M7 over the whole outline and leaves M8 and M9
to the chip's grid. Keep chip signals off M8 and M9 over the block.

Power grid and IR drop
----------------------

The supply pins are the block's M9 straps: nine ``VDD`` and nine ``VSS``
straps, vertical, 1.6 um wide, from y = 2.151 to 276.489 um. ``VDD`` straps
start at x = 6.96 um and ``VSS`` straps at x = 3.36 um, every 21.6 um (the
pass-1 abstract). Under them the block has its own horizontal M8 straps,
1.6 um wide at a 21.6 um pitch, ``VDD`` from y = 6.96 um and ``VSS`` from
y = 3.36 um, 13 of each. The abstract does not show them. Any chip M8 or M9
strap that crosses the block must therefore lie on a block strap of the same
net, and under MX the M8 straps move to 278.640 - y.

The IR-drop limit is 3% of the 0.7 V supply per rail, from the bump to the
cell. Sign-off measures the block's own drop with ideal supplies at its M9
pins, and the drop of the chip's grid up to those pins adds to it, so the chip
gets what the block leaves:

============== ================ ============== ==================================
Rail           Block (sign-off) Limit          Left to the chip's grid at M9
============== ================ ============== ==================================
``VDD``        2.37% (16.6 mV)  3% (21 mV)     0.63% (4.4 mV), at least 695.6 mV
``VSS``        2.58% (18.1 mV)  3% (21 mV)     0.42% (2.9 mV), at most 2.9 mV
============== ================ ============== ==================================

This must hold at every M9 pin of both instances while each draws its
workload current, about 230 mA (160.6 mW at 0.7 V). The block's figures are
estimates, because they rest on the macros' typical-only Liberty and count the
specification's macro power, which makes them pessimistic. The worst points
are at the reorder macros under the north edge (``VDD`` at
``u_reorder_mem_l0_hi``, ``VSS`` at ``u_reorder_mem_l2_lo``).

Clocks
------

Drive ``clk_core`` at 1.25 GHz and ``hclk`` at 400 MHz. The two are
asynchronous. The block's timing allows 24 ps of setup uncertainty on
``clk_core``, 75 ps on ``hclk`` and 8 ps of hold uncertainty on both, and the
jitter of the clocks that the chip delivers must fit in these. In
the shift mode both clocks come from one tester clock of 10 ns.

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. Balance the fabric's clock to that arrival:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk_core`` mean arrival at the registers (ps)
     - 423.9
     - 318.2
     - 259.4
     - pass-1, sign-off
   * - ``hclk`` mean arrival at the registers (ps)
     - 216.2
     - 157.4
     - 124.8
     - pass-1, sign-off
   * - ``clk_core`` port register skew (ps, 40 allowed)
     - 18.7
     - 9.9
     - 9.9
     - pass-1, sign-off
   * - ``clk_core`` mean arrival, ideal clock edge (ps)
     - 390.0
     - 299.2
     - 247.2
     - pass-1, hand-off
   * - ``hclk`` mean arrival, ideal clock edge (ps)
     - 190.7
     - 142.7
     - 115.2
     - pass-1, hand-off

Sign-off drives each clock pin through a ``BUFx4_ASAP7_75t_R``, like every
other input. The hand-off rows are the same arrivals with an ideal edge at the
pin, as the timing views carry them, so the difference is the delay of that
driver. Clock slew at the flops reached 75.9 ps at the typical corner in
pass-1 (60 ps allowed), on the leaves that also clock a macro.

Port budgets, drivers and loads
-------------------------------

The block met its port budgets, counted from the mean arrival above, with a
``BUFx4_ASAP7_75t_R`` driving every input (clocks included) and 3.5 fF on every
output (the sign-off configuration and the SDC). Every port that switches has
a ``BUFx2`` beside its pin.

================ ================================ ============ =================
Interface        Ports                            Clock        Budget
================ ================================ ============ =================
Lane ingress     ``lane0_*`` to ``lane2_*``       ``clk_core`` 360 ps in
Stream egress    ``strm_*``                       ``clk_core`` 320 ps in and out
Audio egress     ``aud0_*`` to ``aud3_*``         ``clk_core`` 400 ps in and out
SDP egress       ``sdp_*``                        ``clk_core`` 440 ps in and out
AHB-Lite         ``hsel`` to ``hresp``,           ``hclk``     1.0 ns in and out
                 ``hresetn``
BIST and scan    ``mbist_done``, ``mbist_fail``,  ``clk_core`` 400 ps in and out,
                 ``scan_in``, ``scan_out``                     5 ns in shift
================ ================================ ============ =================

The budgets are the fabric's share of the cycle. An input budget is the
latest time, after the clock edge at the mean arrival, at which the fabric's
data may reach the pin. An output budget is the time that the fabric needs
after the pin before the next edge. Every minimum is 0, so the fabric must not
change an input before the edge at the mean arrival. Each ready input has the
budget of its interface's outputs. A weaker driver or a larger load takes
time from these budgets, so time the ports in the chip with the timing views,
which take the real driver and load. ``rst_core_n`` and ``mbist_start`` are
asynchronous, and their wire from the pin to the synchronizers is held to one
``clk_core`` period.

Resets
------

``rst_core_n`` may be asserted at any time, asynchronously. The block
releases it through a two-flop synchronizer on ``clk_core`` and another on
``hclk``. ``hresetn`` must be released synchronously to ``hclk``, as AMBA
requires. The block uses it directly, with the AHB input budget, and passes
it to the core through its own synchronizer. Assert both for at least two
``hclk`` cycles, and assert ``rst_core_n`` at power-up, because it alone
resets the status registers' valid flag. Either reset may be used alone
later. In the test mode the synchronizers pass their inputs straight on, so
the tester controls both resets directly.

After ``rst_core_n``, lane words are discarded until the register bank has
sent its configuration image to the core, a few ``hclk`` cycles, and reception
starts at the next sop. After ``hresetn``, the AHB slave accepts an address
phase in the first ``hclk`` cycle. Program HOPID and STREAM_EN before traffic
starts, or keep the reset values (HOPID 0, all streams), and poll CFG_STATUS
as the interface specification describes.

Timing views
------------

Each Liberty view models the func mode with the clock trees built, one corner
loaded in its own session. It has setup and hold constraints from each
synchronous input to its clock, clock-to-output arcs with load tables, and
the minimum and maximum clock tree path of both clocks. The views were
written without the input driver, because ``write_timing_model`` would count
the clock pin's driver into every arc. Your STA adds the real driver through
the pins' capacitance and input slew. ``rst_core_n`` and ``mbist_start`` carry
a setup arc alone, which stands for their one-period bound. The test pins, held
by case analysis in the func mode, the unused AHB inputs (``hburst``,
``hprot``, ``htrans[0]``) and the constant ``hresp`` have no arcs. ``VDD`` and
``VSS`` are pg_pins, and the cell's area is that of the outline. For the bist
and shift modes, time the block with ``dptun_rx.v``, a SPEF and the mode's
SDC.

The parasitics come from OpenROAD's extraction with the kit's one set of
rules, so the three SPEFs are the same. The one written from pass-1's
database is identical to the SPEF that its sign-off extracted, apart from the
date line.

The mode SDCs are the committed constraints of each mode as OpenSTA resolved
and wrote them with the trees built. They hold the clocks with their
uncertainty, the case analysis, the fabric driver and load, the derates (5% on
cells and nets, 10% on the macros), the port budgets with a reference register
clock pin for the mean arrival, and every exception with its objects listed. They name pins inside the block, so use them on the
block's own netlist.

No path between a port and a register passes through a macro, so the arcs of
the timing views do not depend on the macros' timing. The macros' clock pins
load the tree with the capacitance of their typical view.

Test
----

Scan
~~~~

There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``, 14 of 1,398 flops
and two of 1,397 (chains 10 and 13). Every flop inverts, so chains 10 and 13
deliver the inverse of what entered them. Chain 15 starts with the 991
``hclk`` flops, then passes through the lockup latch ``scan_lockup_15_0``
(``DLLx1``, clocked by ``hclk``) to 407 ``clk_core`` flops. The other chains
are all ``clk_core``. To shift at 100 MHz, hold ``test_mode`` and ``scan_en``
at 1, ``mbist_en`` at 0 and both resets high, and run ``clk_core`` and
``hclk`` in phase from one 10 ns tester clock. The scan ports have 5 ns each
from the mean arrival. The flop order is in ``dptun_rx_scan.txt`` (pass-1,
checked against the final database).

Memory BIST
~~~~~~~~~~~

Set ``mbist_en`` and raise ``mbist_start``, or write 1 to
BIST_CTRL, then wait for ``mbist_done`` and read ``mbist_fail`` or
BIST_RESULT. A pass is March C- over all 18 macros at once and took 2,571
``clk_core`` cycles from ``mbist_start`` in pass-1's bench (test=bist), under
the 4,000 allowed. Stop functional traffic first, because a pass overwrites
every macro. ``dptun_rx_bist.txt`` gives the bit of each macro in BIST_RESULT
with its instance and place.

Power
-----

The power of the workload run (test=workload, 10.26 us, func mode, TT) is
an estimate, because the macros' share rests on their typical-only Liberty.

============================ ========== ==================
Group                        mW         Run
============================ ========== ==================
Macros                       122.1      pass-1, sign-off
Clock network                18.6       pass-1, sign-off
Sequential                   17.1       pass-1, sign-off
Combinational                2.9        pass-1, sign-off
Total (leakage 2.5)          160.6      pass-1, sign-off
============================ ========== ==================

Each instance draws this from its own M9 pins. The activity comes from a run
without cell delays, so glitch power is left out.

Estimates
---------

The macros have only a typical timing and power view. These figures rest on
it and are estimates: the block's internal setup and hold slack on paths that
start or end at a macro (the one hold miss of pass-1 is at a macro data pin),
the power, and the IR drop. The port budgets, the clock arrivals and the arcs
of the timing views do not pass through a macro.
