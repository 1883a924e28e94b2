Integration notes
=================

dptun_rx is a hard block of 187.056 x 278.640 um with 18 SRAM macros, two
clocks (``clk_core`` at 1.25 GHz and ``hclk`` at 400 MHz), its own resets,
AHB-Lite slave and test pins. The hub takes two instances, one per DP tunnel,
each with its long west edge against the adapter fabric. This page tells you
how to place and connect them and what the block assumes of the chip. The
ports and registers are specified in the interface specification.

The figures below are those of run R, the release run of release 1.0.1: a
clean ``make signoff`` of commit b832bcc at the Makefile's defaults (8
threads). Its databases, netlists and scan description equal those of run A,
an earlier clean run of the same flow, byte for byte, and its sign-off figures
equal run A's. The whole sign-off of run R's final database passed all 29
checks that apply to the block, and so did ``signoff run --release``. It found
a worst setup slack of +16.1 ps at SS and a worst hold slack of +5.1 ps at FF
in the func mode, and no slew or capacitance over its limit. Each figure names
the run that made it:

================================ ==========================================
Run                              Meaning
================================ ==========================================
run R, sign-off                  The whole sign-off (``signoff run``) of run
                                 R's final database. The clock, slack,
                                 power and IR-drop figures come from it.
run R, final database            Run R's final database, ``6_final.odb``.
run R, hand-off                  ``make handoff`` at b832bcc (now ``make
                                 handoff-1.0``) on the final database.
run R, bench                     The testbench runs of the whole sign-off.
================================ ==========================================

Hand-off views
--------------

``make handoff`` writes every view of release 1.3 from its ECO database
into ``build/handoff/`` (or the directory that ``HANDOFF`` names). ``make
handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0`` write the same
views of the earlier releases into ``build/handoff_1_2/``,
``build/handoff_1_1/`` and ``build/handoff_1_0/``. Each stops on the first
view that fails its check.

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
     - Written by the final stage. Run R's sign-off proved the netlist of
       the final database equivalent to the RTL, with ``scan_en`` and
       ``test_mode`` at 0, and simulated it with every bench run.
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
south, as ``flow/handoff.tcl`` listed them from run R's final database
(run R, hand-off, pin centres):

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
um to ``mbist_fail`` at x = 183.900 um, alternating between M5 and M7 (run R,
hand-off).

The abstract obstructs M1 to M7 over the whole outline and leaves M8 and M9
to the chip's grid. Keep chip signals off M8 and M9 over the block.

Power grid and IR drop
----------------------

The supply pins are the block's M9 straps: nine ``VDD`` and nine ``VSS``
straps, vertical, 1.6 um wide, from y = 2.151 to 276.489 um. ``VDD`` straps
start at x = 6.96 um and ``VSS`` straps at x = 3.36 um, every 21.6 um
(run R, hand-off). Under them the block has its own horizontal M8 straps,
1.6 um wide at a 21.6 um pitch, ``VDD`` from y = 6.96 um and ``VSS`` from
y = 3.36 um, 13 of each (run R, final database). The abstract does not show
them. Any chip M8 or M9 strap that crosses the block must therefore lie on a
block strap of the same net, and under MX the M8 straps move to
278.640 - y.

The IR-drop limit is 3% of the 0.7 V supply per rail, from the bump to the
cell. Sign-off measures the block's own static drop with ideal supplies at its
M9 pins. The drop of the chip's grid up to those pins adds to it, so the chip
gets what the block leaves:

======= =================== ======== ============ ===============================
Rail    Block               Share of Limit        Left to the chip's grid at M9
        (run R, sign-off)   limit
======= =================== ======== ============ ===============================
``VDD`` 2.36% (16.5 mV)     79%      3% (21 mV)   0.64% (4.5 mV), at least
                                                  695.5 mV
``VSS`` 2.58% (18.0 mV)     86%      3% (21 mV)   0.42% (3.0 mV), at most
                                                  3.0 mV above 0 V
======= =================== ======== ============ ===============================

The worst node of each rail is a supply pin of a register file in the top
row. On ``VDD`` it is that of ``u_reorder_mem_l0_hi`` at x = 58.700 um,
y = 259.824 um, and on ``VSS`` that of ``u_reorder_mem_l2_lo`` at
x = 97.780 um, y = 259.440 um (run R, sign-off). The register files' own clock
buffers in the same row, which the clock-tree stage centres on the nearest
ground strap, read at most 12.6 mV on ``VDD`` and 14.2 mV on ``VSS`` (run R,
sign-off). All these points lie under the north edge, or under the south edge
in an MX instance.

On run R's figures the chip's grid may drop at most 4.5 mV on ``VDD`` and
3.0 mV on ``VSS`` between the bump and the block's M9 pins. Size your grid to
these margins. They must hold at every M9 pin of both instances while each
draws its workload current, about 223 mA (156.3 mW at 0.7 V). The block's
figures are estimates, because they rest on the macros' typical-only Liberty
and count the specification's macro power, which makes them pessimistic.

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
     - 420.2
     - 321.3
     - 265.5
     - run R, sign-off
   * - ``hclk`` mean arrival at the registers, fabric driver (ps)
     - 215.7
     - 156.5
     - 123.7
     - run R, sign-off
   * - ``clk_core`` mean arrival in the func constraints (ps)
     - 420.2
     -
     -
     - run R, hand-off
   * - ``hclk`` mean arrival in the func constraints (ps)
     - 215.7
     -
     -
     - run R, hand-off
   * - ``clk_core`` mean arrival, ideal edge at the pin (ps)
     - 409.9
     - 314.8
     - 260.8
     - run R, hand-off
   * - ``hclk`` mean arrival, ideal edge at the pin (ps)
     - 190.4
     - 141.7
     - 114.1
     - run R, hand-off
   * - ``clk_core`` port register skew (ps, 40 allowed)
     - 18.5
     - 15.2
     - 13.7
     - run R, sign-off
   * - ``hclk`` port register skew (ps, 125 allowed)
     - 12.4
     - 10.7
     - 9.9
     - run R, sign-off

Sign-off and the func constraints drive each clock pin through a
``BUFx4_ASAP7_75t_R``, like every other input. The ideal-edge rows are the
arrivals that the timing views carry, computed without that driver. At SS
they read 10.3 ps below the func constraints on ``clk_core`` and 25.3 ps below
on ``hclk``, whose pin capacitance is 8.4 fF against 3.1 fF on ``clk_core``
(SS view). The difference is the driver's delay and the slower edge that it
gives the tree. The func constraints and sign-off's arrivals come from the
same final database and agree within 0.1 ps at SS.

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
     - 349.7, 449.1
     - 271.3, 344.0
     - 226.3, 289.7
     - run R, hand-off
   * - ``hclk`` earliest and latest (ps)
     - 173.5, 204.6
     - 128.9, 153.7
     - 103.8, 124.8
     - run R, hand-off

A clock-tree tool that takes the latest path as the block's insertion delay
would balance ``clk_core`` about 39 ps late at SS. Give it the mean arrival
instead.

Clock slew at the flops is at most 33.8 ps at the typical corner (60 ps
allowed, run R, sign-off).

Port budgets, drivers and loads
-------------------------------

Run R's sign-off found that the block meets its port budgets, counted from
the mean arrival above, with a ``BUFx4_ASAP7_75t_R`` driving every input (clocks included) and 3.5 fF on every
output (the sign-off configuration and the SDC). Every port meets a buffer
before any logic (run R, sign-off).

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
SPEF that run R's sign-off extracted from the same database, apart from that
line.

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

There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``, 11 of 1,406 flops
and five of 1,407 (chains 0, 2, 3, 8 and 15). Every flop inverts, so these
five chains deliver the inverse of what entered them. Chain 15 starts with
the 991 ``hclk`` flops, then passes through the lockup latch
``scan_lockup_15_0`` (``DLLx1``, clocked by ``hclk``) to 416 ``clk_core``
flops. The other chains are all ``clk_core``. To shift at 100 MHz, hold
``test_mode`` and ``scan_en`` at 1, ``mbist_en`` at 0 and both resets high,
and run ``clk_core`` and ``hclk`` in phase from one 10 ns tester clock. The scan ports have 5 ns each
from the mean arrival, which the shift constraints take at 419.5 ps on
``clk_core`` and 225.7 ps on ``hclk`` at SS (run R, hand-off). The chains and
the flop order are in ``dptun_rx_scan.txt`` (run R, hand-off, checked against
the final database).

Memory BIST
~~~~~~~~~~~

Set ``mbist_en`` and raise ``mbist_start`` at least two ``clk_core`` cycles
after ``mbist_en`` is 1, or write 1 to BIST_CTRL. Then wait for
``mbist_done`` and read ``mbist_fail`` or BIST_RESULT. A pass is March C-
over all 18 macros at once and took 2,571 ``clk_core`` cycles from
``mbist_start`` (run R, bench, test=bist), under the 4,000 allowed. Stop
functional traffic first, because a pass overwrites every macro.
``dptun_rx_bist.txt`` gives the bit of each macro in BIST_RESULT with its
instance and place.

Power
-----

The power of the workload run (test=workload, 10.26 us, func mode, TT) is
an estimate, because the macros' share rests on their typical-only Liberty.

============================ ========== ==================
Group                        mW         Run
============================ ========== ==================
Macros                       122.1      run R, sign-off
Clock network                14.0       run R, sign-off
Sequential                   17.3       run R, sign-off
Combinational                2.9        run R, sign-off
Total (leakage 2.5)          156.3      run R, sign-off
============================ ========== ==================

Each instance draws this from its own M9 pins. The activity comes from a run
without cell delays, so glitch power is left out. The figures are of the
final database.

Estimates
---------

The macros have only a typical timing and power view. These figures rest on
it and are estimates: the block's internal setup and hold slack on paths that
start or end at a macro, the power, and the IR drop. The port budgets, the
clock arrivals and the arcs of the timing views do not pass through a macro.

Release 1.1
-----------

Release 1.1 gives the AHB slave its ERROR response. It was made as an ECO on
the release 1.0.1 database (``runs/eco_ahb_error.rst``), so the outline, the
pins, the supply straps and every 1.0.1 cell and its place are unchanged, and
the LEF is 1.0.1's. Release 1.1 is commit 7af7073, made by run S, a clean
``make signoff`` that built 1.0.1 and the ECO and signed off both (SIGNOFF
PASS, 29 and 30 checks passed, ``--release`` passed on both). Run S writes
the same DEF and netlists as run E, the ECO run at commit 8ff7b25 on run R's
database, so the figures in this section from run E and its sign-off are
run S's too.

For software, a NONSEQ or SEQ transfer with ``hsize`` other than 2, an
unaligned address, an offset of 0x0C0 or above, or a write to a read-only
register now ends with the two-cycle ERROR response, which the hub's fabric
turns into a bus fault. Such a write changes nothing and such a read
returns 0. Every legal access behaves as in 1.0.1, the read-after-write wait
state included, and a read of BIST_CTRL still returns 0 with OKAY. The cases
are in the interface specification (Registers, Error response). Drivers that
read or write registers with byte or halfword accesses, or probe unmapped
offsets, must be changed before they run on 1.1.

For chip timing, ``hresp`` is now a registered output. The 1.1 timing views
from ``make handoff-1.1`` carry its clock-to-output arc, and it takes the AHB
output budget like ``hreadyout``:

========================= ===================== ===================== ==========
Figure                    ``hresp``             ``hreadyout``         Run
========================= ===================== ===================== ==========
SS view, rise, 1.44 fF    367.5 ps              353.9 ps              run E, hand-off
FF view, rise, 1.44 fF    203.2 ps              197.4 ps              run E, hand-off
Block setup slack, SS     +1,263.8 ps           +1,279.1 ps           run E, sign-off parasitics
Block hold slack, FF      +60.5 ps              +54.0 ps              run E, sign-off parasitics
========================= ===================== ===================== ==========

The new register ``hresp_q`` hangs on the clock leaf of ``hreadyout_q``. It
is the latest hclk port register at SS, 12.7 ps after the mean of 215.8 ps
(run E, sign-off, clocks), and moves the hclk mean by 0.1 ps. The
block's worst setup slack reads +17.9 ps at SS and its worst hold slack
+5.1 ps at FF, neither on the change (run E, sign-off). Power, IR drop and
clock slew equal 1.0.1's to the first decimal (156.3 mW, 2.36% and 2.58%,
33.8 ps). The scan chain description has one more flop in chain 15, which
now holds 1,408. Use the 1.1 netlist, SPEF, scan description and timing
views together with the 1.1 GDS; the 1.0.1 views stay buildable with ``make
handoff-1.0``.

Release 1.2
-----------

Release 1.2 gates the 24 macro clock pins by the wrappers' registered
enables, as a power ECO on the 1.1 database (``runs/eco_sram_clock_gate.rst``).
Nothing changes at the ports, in the LEF, in the pin list or in the register
map, and the outline, the supply straps and every 1.1 cell and its place
are unchanged; the 18 macro clock buffers are replaced by the 24 gates, and
five delay cells stand ahead of ``u_reorder_mem_l2_lo``'s inputs. Release 1.2
is commit 33d02b4, made by run T (SIGNOFF PASS for 1.0.1, 1.1 and 1.2).

For chip power, the block draws 81.7 mW on the workload against 1.1's
156.3 mW (run T, estimates on the kit's typical-only SRAM views), so the
hub's two instances save about 149 mW. Most of the saving rests on the
kit's SRAM views charging every clock edge of an unselected macro: the
macros fall from 122.1 to 47.9 mW. Memory BIST clocks every macro on
almost every cycle, as 1.1 did, so its power and IR drop stay bounded by
1.1's figures (156.3 mW, 2.58%), not by 1.2's workload figures. Static IR
drop on the workload is VDD 1.13%, VSS 1.19%.

For chip timing, the gates lie inside the block, between each macro's
clock tap and its pins; the port registers, the cells on the ports' paths
and their clock branches keep their 1.1 cells and places, though some of
their nets were routed again where they share a routing cell with a changed
pin. Take the port arcs from the 1.2 timing views. The block's worst setup slack is +17.2 ps at SS and its worst hold slack
+5.1 ps at FF, in func, bist and shift (run T, sign-off). Use the 1.2
netlist, SPEF, scan description and timing views from ``make
handoff-1.2`` together with the 1.2 GDS; the scan chains are 1.1's, since the gates' test
input ``test_en`` holds every macro clock running in shift and capture.

=========== ============== ================================ ============
Release     Commit         Release run                      Views
=========== ============== ================================ ============
1.0.1       b832bcc        run R                            ``make handoff-1.0``
1.1         7af7073        run S                            ``make handoff-1.1``
1.2         33d02b4        run T                            ``make handoff-1.2``
1.3         d79d5a9        run V                            ``make handoff``
=========== ============== ================================ ============

Release 1.3
-----------

Release 1.3 changes when a BIST pass starts, as a logic ECO on the 1.2
database (``runs/eco_bist_start.rst``). Nothing changes at the ports, in
the LEF, in the register map, in the scan chains or in the outline, and
every 1.2 cell keeps its place. The five reset gates ahead of the start
pin's synchronizer and edge flop are removed and four cells are added
beside them.

For test, a core reset with ``mbist_en`` and ``mbist_start`` held high
starts no pass. After a reset, lower ``mbist_start`` and raise it again to
start one. In releases 1.0.1 to 1.2 such a reset starts a pass when it ends
and overwrites every macro. A pin-started pass still takes 2,571
``clk_core`` cycles (run V, bench, test=bist).

For chip timing and power, the block is 1.2 but for these cells: worst setup
slack +15.0 ps at SS, worst hold slack +5.1 ps at FF, and 81.7 mW on the
workload (run V, 1.3 sign-off, estimates on the typical-only SRAM views). Use the 1.3 netlist, SPEF, scan
description and timing views from ``make handoff`` together with the 1.3
GDS.
