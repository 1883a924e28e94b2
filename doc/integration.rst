Integration notes
=================

dptun_rx is a hard block of 187.056 x 278.640 um with 18 SRAM macros, two
clocks (``clk_core`` at 1.25 GHz and ``hclk`` at 400 MHz), its own resets,
AHB-Lite slave and test pins. The hub takes two instances, one per DP tunnel,
each with its long west edge against the adapter fabric. This page tells you
how to place and connect them and what the block assumes of the chip. The
ports and registers are specified in the interface specification.

The figures below come from pass-2, whose final database after its ECO stage
(commit ea74db1) is the one in the hand-off. It is not signed off. The whole
sign-off of its routed database before the ECO stage (commit eb38b4a) failed
the IR-drop check at 3.17% on ``VSS`` and left one setup endpoint and two
slews to the ECO stage. After the ECO stage only the parasitics, slack and
electrical checks were run again, and they found setup +3.0 ps at SS, hold
+3.1 ps at FF, and no slew or capacitance over its limit (see the run record,
Second full pass). Each figure names the run that made
it, so that it can be replaced from the next pass:

================================ ==========================================
Run                              Meaning
================================ ==========================================
pass-2, sign-off                 The whole sign-off of the routed database
                                 before the ECO stage. The clock, power and
                                 IR-drop figures come from it, because the
                                 ECO stage (23 buffers in 14 nets, one cell
                                 changed in threshold voltage) was not
                                 followed by those checks.
pass-2, sign-off after ECO       The parasitics, slack and electrical checks
                                 on the final database.
pass-2, hand-off                 ``make handoff`` on the final database.
pass-2, bench                    The testbench runs of the whole sign-off.
================================ ==========================================

Hand-off views
--------------

``make handoff`` writes every view from the final database into
``build/handoff/`` (or the directory that ``HANDOFF`` names) and stops on the
first view that fails its check. Pass-2's views are in ``build/handoff_p2/``.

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
     - Written by the final stage. Pass-2's sign-off proved the netlist
       before the ECO stage equivalent and simulated it. The netlist after
       the ECO stage has been through neither.
   * - ``dptun_rx_pg.v``
     - Netlist with ``VDD`` and ``VSS`` as ports and on every cell, taps,
       fillers and decaps included, for LVS.
     - Written by OpenROAD from the database. The kit has no LVS deck, so
       no LVS was run on it.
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
south, as ``flow/handoff.tcl`` listed them from pass-2's final database
(pass-2, hand-off, pin centres):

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
start at x = 6.96 um and ``VSS`` straps at x = 3.36 um, every 21.6 um
(pass-2, hand-off). Under them the block has its own horizontal M8 straps,
1.6 um wide at a 21.6 um pitch, ``VDD`` from y = 6.96 um and ``VSS`` from
y = 3.36 um, 13 of each (pass-2, final database). The abstract does not show
them. Any chip M8 or M9 strap that crosses the block must therefore lie on a
block strap of the same net, and under MX the M8 straps move to
278.640 - y.

The IR-drop limit is 3% of the 0.7 V supply per rail, from the bump to the
cell. Sign-off measures the block's own static drop with ideal supplies at its
M9 pins. The drop of the chip's grid up to those pins adds to it, so the chip
gets what the block leaves:

======= =================== ======== ============ ===============================
Rail    Block               Share of Limit        Left to the chip's grid at M9
        (pass-2, sign-off)  limit
======= =================== ======== ============ ===============================
``VDD`` 2.83% (19.8 mV)     94%      3% (21 mV)   0.17% (1.2 mV), at least
                                                  698.8 mV
``VSS`` 3.17% (22.2 mV)     106%     3% (21 mV)   None. The block alone is
                                                  1.2 mV over the limit.
======= =================== ======== ============ ===============================

Pass-2's figures predate a change to the clock-tree stage, and a release run
will judge that change with sign-off's own analysis. On both rails the worst
node is at ``clkbuf_macro_u_reorder_mem_l1_hi_u_macro`` (x = 82.134 um,
y = 274.59 um on ``VDD`` and 274.86 um on ``VSS``). It is one of the register
files' own clock buffers in the top row of the lane-1 register-file channel,
where pass-2's clock-tree stage placed it away from the channel's ground
strap. The stage now centres each of these buffers on the nearest ground
strap (see the run record, Macro clock buffers and the VSS drop). Away from
that rail segment, pass-2's worst nodes were the register files' own supply
pins, at 16.5 mV (2.36%) on ``VDD`` at ``u_reorder_mem_l0_hi`` and 18.0 mV
(2.58%) on ``VSS`` at ``u_reorder_mem_l2_lo`` (pass-2, sign-off). All these
points lie under the north edge, or under the south edge in an MX instance.

On pass-2's figures the chip's grid has 1.2 mV left on ``VDD`` and nothing on
``VSS``, so pass-2 cannot be integrated within the limit. Size your grid from
the release run's figures. The margin must hold at every M9 pin of both
instances while each draws its workload current, about 223 mA (156.2 mW at
0.7 V). The block's figures are estimates, because they rest on the macros'
typical-only Liberty and count the specification's macro power, which makes
them pessimistic.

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
   :widths: 40 9 9 9 33

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk_core`` mean arrival at the registers, fabric driver (ps)
     - 424.3
     - 324.3
     - 267.9
     - pass-2, sign-off
   * - ``hclk`` mean arrival at the registers, fabric driver (ps)
     - 212.5
     - 154.0
     - 121.8
     - pass-2, sign-off
   * - ``clk_core`` mean arrival in the func constraints (ps)
     - 424.4
     -
     -
     - pass-2, hand-off
   * - ``hclk`` mean arrival in the func constraints (ps)
     - 212.5
     -
     -
     - pass-2, hand-off
   * - ``clk_core`` mean arrival, ideal edge at the pin (ps)
     - 413.8
     - 317.7
     - 263.2
     - pass-2, hand-off
   * - ``hclk`` mean arrival, ideal edge at the pin (ps)
     - 187.6
     - 139.6
     - 112.3
     - pass-2, hand-off
   * - ``clk_core`` port register skew (ps, 40 allowed)
     - 15.5
     - 11.5
     - 10.5
     - pass-2, sign-off
   * - ``hclk`` port register skew (ps, 125 allowed)
     - 14.9
     - 13.0
     - 12.3
     - pass-2, sign-off

Sign-off and the func constraints drive each clock pin through a
``BUFx4_ASAP7_75t_R``, like every other input. The ideal-edge rows are the
arrivals that the timing views carry, computed without that driver. At SS
they read 10.6 ps below the func constraints on ``clk_core`` and 24.9 ps below
on ``hclk``, whose pin capacitance is 8.2 fF against 3.2 fF on ``clk_core``
(SS view). The difference is the driver's delay and the slower edge that it
gives the tree. The func constraints were written after the ECO stage and
agree with sign-off's arrivals, taken before it, within 0.2 ps at SS.

Balance the fabric's clock to the arrival with the driver, because the port
budgets count from it. If your clock driver differs from a
``BUFx4_ASAP7_75t_R``, your STA computes the arrival from the timing view by
adding your driver's delay into the pin to the ideal-edge figure, and that sum
is the one to balance to. The views also carry the earliest and latest
arrival at a clock pin of each tree (``min_clock_tree_path`` and
``max_clock_tree_path``, rising edge, ideal edge at the pin):

.. list-table::
   :header-rows: 1
   :widths: 40 9 9 9 33

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk_core`` earliest and latest (ps)
     - 359.1, 454.0
     - 278.2, 345.6
     - 232.2, 284.0
     - pass-2, hand-off
   * - ``hclk`` earliest and latest (ps)
     - 171.2, 204.5
     - 127.0, 154.0
     - 102.4, 125.5
     - pass-2, hand-off

A clock-tree tool that takes the latest path as the block's insertion delay
would balance ``clk_core`` about 40 ps late at SS. Give it the mean arrival
instead.

Clock slew at the flops is at most 29.6 ps at the typical corner (60 ps
allowed, pass-2, sign-off).

Port budgets, drivers and loads
-------------------------------

In pass-2 (sign-off after ECO) the block met its port budgets, counted from
the mean arrival above, with a ``BUFx4_ASAP7_75t_R`` driving every input (clocks included) and 3.5 fF on every
output (the sign-off configuration and the SDC). Every port meets a buffer or
a hold delay cell beside its pin, never logic (pass-2, sign-off after ECO).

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
the pins' capacitance and input slew. Without a driver, the views' clock
arrivals read below sign-off's (see Clocks). ``rst_core_n`` and ``mbist_start`` carry
a setup arc alone, which stands for their one-period bound. The test pins, held
by case analysis in the func mode, the unused AHB inputs (``hburst``,
``hprot``, ``htrans[0]``) and the constant ``hresp`` have no arcs. ``VDD`` and
``VSS`` are pg_pins, and the cell's area is that of the outline. For the bist
and shift modes, time the block with ``dptun_rx.v``, a SPEF and the mode's
SDC.

The parasitics come from OpenROAD's extraction with the kit's one set of
rules, so the three SPEFs differ only in their date line. Each matches the
SPEF that pass-2's sign-off after ECO extracted from the same database, apart
from that line.

The mode SDCs are the committed constraints of each mode as OpenSTA resolved
and wrote them with the trees built. They hold the clocks with their
uncertainty, the case analysis, the fabric driver and load, the derates (5% on
cells and nets, 10% on the macros), the port budgets with a reference register
clock pin for the mean arrival, and every exception with its objects
listed. They name pins inside the block, so use them on the block's own
netlist.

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
from the mean arrival, which the shift constraints take at 421.5 ps on
``clk_core`` and 224.0 ps on ``hclk`` at SS (pass-2, hand-off). The flop order
is in ``dptun_rx_scan.txt`` (pass-2, hand-off, checked against the final
database).

Memory BIST
~~~~~~~~~~~

Set ``mbist_en`` and raise ``mbist_start``, or write 1 to
BIST_CTRL, then wait for ``mbist_done`` and read ``mbist_fail`` or
BIST_RESULT. A pass is March C- over all 18 macros at once and took 2,571
``clk_core`` cycles from ``mbist_start`` (pass-2, bench, test=bist), under the
4,000 allowed. Stop functional traffic first, because a pass overwrites
every macro. ``dptun_rx_bist.txt`` gives the bit of each macro in BIST_RESULT
with its instance and place.

Power
-----

The power of the workload run (test=workload, 10.26 us, func mode, TT) is
an estimate, because the macros' share rests on their typical-only Liberty.

============================ ========== ==================
Group                        mW         Run
============================ ========== ==================
Macros                       122.1      pass-2, sign-off
Clock network                14.0       pass-2, sign-off
Sequential                   17.1       pass-2, sign-off
Combinational                3.0        pass-2, sign-off
Total (leakage 2.5)          156.2      pass-2, sign-off
============================ ========== ==================

Each instance draws this from its own M9 pins. The activity comes from a run
without cell delays, so glitch power is left out. The figures are of the
database before the ECO stage, whose 23 added buffers are not counted.

Estimates
---------

The macros have only a typical timing and power view. These figures rest on
it and are estimates: the block's internal setup and hold slack on paths that
start or end at a macro, the power, and the IR drop. The port budgets, the
clock arrivals and the arcs of the timing views do not pass through a macro.
