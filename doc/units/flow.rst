Implementation flow
===================

The block is built from RTL to GDS by a small Tcl flow on Yosys, OpenROAD and
KLayout, with the ASAP7 platform of the installed flow scripts used in place.
Each stage is a script in ``flow/`` and leaves a database in ``build/flow/``.
You run it from the repository root with ``make``.

Running the flow
----------------

============== =========================================== =====================
Target         Stages                                      Result
============== =========================================== =====================
synth          Yosys synthesis                             ``1_synth.v``
floorplan      outline and macros, pins, taps, power grid, ``2_1_floorplan.odb``
               scan flop swap                              to ``2_5_scan.odb``
global_place   global placement                            ``3_1_gpl.odb``
place          scan stitching, repair with LVT and RVT,    ``3_1_scan.odb`` to
               repair with SLVT, detailed placement,       ``3_3_place.odb``,
               reports by mode, floorplan, SLVT and scan   ``scan_chains.txt``
               checks
cts            clock trees, setup and hold repair, clock   ``4_cts.odb``
               report
route          global route with repair, detailed route    ``5_1_grt.odb``,
                                                           ``5_2_route.odb``
final          fill, ECO round, final database, DEF,       ``5_3_fill.odb``,
               netlist and GDS                             ``5_4_eco.odb``,
                                                           ``6_final.odb``,
                                                           ``6_final.gds``
eco            the ECO round alone                         ``5_4_eco.odb``
handoff        the views for the hub                       ``build/handoff/``
============== =========================================== =====================

A stage runs again only when the content of one of its inputs changes. Each
stage keeps a hash of its inputs in ``build/flow/stamps/``, and that file is
rewritten only when the hash moves, so touching a script without changing it
starts nothing. Note that ``flow/setup.tcl`` and the flow SDC are inputs of
every stage, and the setup is an input of synthesis too. Logs go to
``build/flow/logs/`` and reports to ``build/flow/reports/``.

A few make variables change what is built:

====================== =========================================================
Variable               Use
====================== =========================================================
``FLOW_REORDER_DEPTH`` the top's ``REORDER_DEPTH`` (8 to 32), passed to
                       ``read_slang -G``; empty keeps the RTL's default
``FLOW_RTL``           the RTL file list, for a test top or a frozen copy of
                       the RTL
``FLOW_BUILD``         the build folder
``FLOW_THREADS``       OpenROAD threads, 8 by default (12 in the release run)
====================== =========================================================

Every stage fails rather than carry on past a fault:

* an SDC that raises any warning, such as a name that matches nothing, stops
  the stage that reads it,
* ``check_setup`` must find no unconstrained endpoint, clockless register,
  loop or multiply clocked register at the floorplan and before global
  placement,
* every macro must be fixed, on the manufacturing grid, inside the core and
  clear of the others before global placement and after detailed placement,
  and ``check_placement`` must pass,
* every supply pin must be connected and ``check_power_grid`` must pass for
  VDD and VSS.

Constraints
-----------

Each mode has its own SDC in ``constraints/``, and all of them source
``common.sdc``, which is arranged by clock and by interface. Times are in ps
and capacitances in fF.

========= ====================================== =================================
SDC       Case analysis                          Clocks
========= ====================================== =================================
func      test_mode, scan_en, mbist_en = 0       clk_core 800 ps, hclk 2,500 ps
bist      test_mode, scan_en = 0, mbist_en = 1   as func
shift     test_mode, scan_en = 1, mbist_en = 0   both 10,000 ps, timed together
flow      none                                   as func
========= ====================================== =================================

The flow itself reads ``flow.sdc``. It leaves the three test pins free, so that
the scan shift paths are timed and repaired along with the functional ones.
Their own fanout is timed against the shift period and has no hold check,
because they only switch while the tester runs both clocks at 10 ns. For the
same reason the paths from ``scan_in`` and to ``scan_out`` are bounded by the
shift period in every mode but shift, where they are timed against the
shift clocks. The ``SDFH`` SI check is timed even with ``scan_en`` held at 0,
and a chain that starts in ``hclk`` would otherwise be timed from ``scan_in``
on a ``clk_core`` edge 100 ps before the next ``hclk`` edge, a path that no
repair can fix.

Clock uncertainty is 24 ps for setup and 8 ps for hold on ``clk_core``, and
75 ps and 8 ps on ``hclk`` and on both clocks in shift mode. Every cell and net
delay is derated by 5% early and late, and the macros, which have only a
typical view, by 10%.

Ports
~~~~~

Every input is driven by a ``BUFx4_ASAP7_75t_R``, clocks included. Every output
drives 3.5 fF, which stands for the fabric's flop and its wire: an ``SDFHx1``
D pin is 0.53 fF and 15 um of M4 at the platform's 0.19 fF/um adds 2.85 fF.

================================================ ======== ============ =============
Ports                                            Clock    Input (max)  Output (max)
================================================ ======== ============ =============
``lane0_*``, ``lane1_*``, ``lane2_*``            clk_core 360          
``strm_*``                                       clk_core 320          320
``aud0_*`` to ``aud3_*``                         clk_core 400          400
``sdp_*``                                        clk_core 440          440
AHB: ``hresetn``, ``hsel``, ``haddr`` and so on  hclk     1,000        1,000
``mbist_done``, ``mbist_fail``, ``scan_in``,     clk_core half period  half period
``scan_out``
================================================ ======== ============ =============

Each minimum delay is 0. All port delays count from the mean clock arrival at
the registers (``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``), which is
the clock edge itself until the clock tree is built. Outside shift mode the
scan port paths are also bounded by 10 ns, as the constraints section says.
The sign-off configuration repeats these budgets for its port checks, with the
same driver and load, and gives the functional budgets again in shift mode.

Crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` and ``mbist_start`` reach only reset synchronizers and
two-flop synchronizers. Every register-to-register path between ``clk_core``
and ``hclk`` ends at a ``sync_2ff`` first stage or at handshake data that is
held for at least two cycles of the receiving clock. All of them are bounded
by ``set_max_delay`` of one ``clk_core`` period with ``-ignore_clock_latency``,
and carry no hold check. One ``clk_core`` period is the shorter of the two
clock periods, so the bits of a handshake word settle before the synchronized
request that qualifies them can arrive, and the wire delay into a first stage
never eats more than one cycle of its resolution time. ``hresetn`` also
releases the ``clk_core`` synchronizer of the handshakes, and its bound is its
AHB budget plus one ``clk_core`` period. In shift mode the two clocks are timed
together and only the two asynchronous inputs keep a bound, of one shift
period.

Synthesis
---------

``flow/synth.tcl`` reads the RTL with ``read_slang``, flattens it and maps it
to the LVT and RVT libraries of the slow corner. The macros and the clock
gate cell come in as black boxes from their Liberty. Synthesis runs without
the platform's adder map and without Yosys's own ABC pass, uses a
Kogge-Stone carry chain and maps with ABC's speed script at 800 ps. Every
register keeps its name and bit, for example ``u_merge.rd_ptr_q[3]$_SDFF_PP0_``.
``DFFHQx4`` has no scan twin and is not used, so every flop becomes a
``DFFHQN`` and can be swapped for an ``SDFH``. The reset synchronizers' flops
keep their asynchronous reset and stay out of scan.

Flat synthesis merges registers whose inputs are equal. The flops of the three
BIST broadcast stages (``u_mbist_pipe_*``) and of every collar's compare
pipeline and fail bit are therefore marked ``keep`` before synthesis, so that
each macro group and each collar keeps its own copy beside its macros. Merged,
one collar's expected-data flop drove the compares of all 18 collars across
the die.

Outline
-------

The outline is derived from the synthesized netlist. The core must hold the
standard cells and the 14,366 um2 of macros at 53% utilization, with a height
of 1.5 times its width:

.. math::

   A_{core} = \frac{A_{cells} + 14{,}366}{0.53}, \qquad
   w = \sqrt{A_{core} / 1.5}, \qquad h = 1.5\,w

The width is rounded to 0.432 um (eight sites, nine M5 tracks) and the height
to 2.16 um (eight rows, 45 M4 tracks). A margin of 2.16 um separates the core
from the die edge, so that the pins on the die edge stay clear of the straps.
The floorplan step prints the result and writes it to
``reports/floorplan.txt``, and stores the cell and macro areas in the
database for the floorplan check. The RTL is frozen, and ``core_fixed`` in
``flow/setup.tcl`` holds the outline that this rule gave for the frozen RTL
(12,219.8 um2 of cells and 14,365.8 um2 of macros): a core of 182.736 x
274.320 um, 53.04%, in a die of 187.056 x 278.640 um.

Floorplan
---------

The floorplan follows the data flow from the west edge, where every data port
is, towards the macros.

* A 30 um band along the west edge is kept for the port registers of every
  west interface, with the lane input registers and their gather logic at its
  north end.
* The six reorder macros stand in a row along the north edge, starting 30 um
  east of the west edge, in lane order. Each lane's two macros form a mirrored
  pair (low half MY, high half R0), so that their pin edges face one 14 um
  channel. Neighbouring pairs abut on their pin-free edges.
* Below the reorder row, the west half holds the merge, strip and stream
  egress logic.
* The eight jitter macros stand in two rows of four, flush with the east and
  south edges, streams 0 and 1 in the north row and 2 and 3 in the south row.
  Each stream's A macro (MY) and B macro (R0) face one 14 um channel that holds
  their collar flops and hold buffers. The rows are 14 um apart, and a soft
  placement blockage keeps that gap free of logic, because it has no pins and
  would only crowd the channel mouths.
* The four SDP stores stand in one column (MY, pins east) against the west
  band at the south edge, stream 0 at the top, near the SDP egress pins. They
  stand 0.54 um (two rows) apart, under a hard placement blockage, because
  each store's lowest pin starts 48 nm above its bottom edge and an abutted
  store's obstruction breaks M4 spacing there.
* The north-east corner, east of the reorder row and north of the jitter rows,
  holds the AHB registers, the crossings, the BIST controller and the DPLL
  filter, under the north pins.

Macros are flush with the core edges or at least 14 um from them, and channels
between macros are at least 14 um wide. Each macro has all its pins on one
edge, on M4, and every pin edge faces a channel or open space, which leaves
room for about five hold buffers per input.

The arrangement needs a core at least 155.6 um wide: the west band (30 um),
the SDP column (16.72 um), a 14 um gap and the jitter rows (4 x 16.72 um plus
two 14 um channels). With 14 um between every pair of macros, as first
planned, the jitter rows alone would be 108.9 um wide and the south edge would
need 169.6 um. That fits the planned core of about 173 um only by 3.7 um, and
not at all if the cells come out below about 8,900 um2. Abutting the pairs on
their pin-free edges removes that risk without narrowing any pin channel. The
floorplan step checks the arrangement against the computed outline and stops
if it does not fit.

Pins
~~~~

The west edge carries every lane, stream, audio and SDP port, north to south in
fabric order: ``lane0_*``, ``lane1_*``, ``lane2_*``, ``strm_*``, ``aud0_*`` to
``aud3_*`` and ``sdp_*``. Within a group the order is valid, ready, data, byte
enables, sop, eop and id (or pair), each bus from bit 0. The pins are spread
evenly over the height of the core and alternate between M4 and M6, so that
neighbouring pins on one layer are two steps apart. The north edge carries the
AHB port, the clocks and resets and the test and BIST pins, spread over the
north-east corner and alternating between M5 and M7. The east and south edges
have no pins.

Power grid
~~~~~~~~~~

================ ============ ========== ========== ======================
Layer            Width (um)   Pitch (um) Direction  Use
================ ============ ========== ========== ======================
M1, M2           0.018        0.54       rails      cell rows
M5               0.12         5.4        vertical   straps
M6               0.288        5.4        horizontal straps
M7               0.544        10.8       vertical   straps
M8               1.6          21.6       horizontal straps
M9               1.6          21.6       vertical   straps, block pins
M5 (macros)      0.12         2.16       vertical   over each macro
================ ============ ========== ========== ======================

VDD and VSS straps on one layer are spaced as the technology requires for
their width. Each macro has its own grid of M5 straps across its M4 supply
pins. The V6 arrays between M6 and M7 use a cut pitch of 0.34 by 0.08 um and
the V8 arrays between M8 and M9 a pitch of 0.114 um, because the default
arrays break the layout deck's via spacing. M8 and M9 carry nothing but the
supplies, and signals route on M2 to M7.

Taps
~~~~

Rows are cut 2 um around every macro. Every row piece gets a tap cell at each
end and tap cells on a 25 um checkerboard, so that no cell is more than
12.5 um from a tap along either of its wells.

Placement
---------

After the power grid, every ``DFFHQN`` is rebuilt in place as the ``SDFH`` of
the same size and flavour, with ``SE`` on ``scan_en``. Until the chains are
stitched, each ``SI`` loops back to its own flop's ``QN``, so that no endpoint
is left unconstrained.

Placement, repair and detailed placement load only the slow corner. Global
placement is driven by wire length at a target density of 0.60, without the
timing-driven and routability modes. On this netlist the timing-driven mode's
buffering pass alone ran for longer than the whole stage now takes, and global
routing judges congestion at its own stage.

The scan chains are stitched right after global placement
(``flow/scan_stitch.tcl``, stage ``scan_stitch``), so that repair buffers the
long port legs of the chains and sees the shift paths. The stage writes
``3_1_scan.odb`` and the chain description ``scan_chains.txt``: 16 chains
from ``scan_in[i]`` to ``scan_out[i]``, equal to within one flop, each walked
by location, with a ``DLLx1`` lockup latch wherever a chain passes from
``hclk`` to ``clk_core`` flops, and no chain ending on a synchronizer's first
stage.

Repair first gives every port that switches a ``BUFx2`` beside its pin, so
that the fabric's driver and load see one known cell, and the repairs that
follow size these buffers for their loads. It then fixes slew, capacitance
and fanout, keeping both 10% inside their limits, then setup with LVT and RVT
cells only. A second stage, in a session of its own, repairs what still fails
with SLVT allowed, because a second ``repair_timing`` in the session that had
barred SLVT placed no SLVT cell at all. Setup repair works on the worst 20% of
the failing endpoints and gives each at most 100 passes, so that an endpoint
that no sizing can fix does not hold the stage. Detailed placement follows,
and ``flow_report`` then reports setup and hold in each mode at the slow
corner.

Clock tree
----------

``clk_core`` drives one tree. Before the tree is built, the macro clock pins
(``clk``, and ``wclk`` and ``rclk`` of the register files) are taken off
their net, so that the tree builder does not give them a tree of their own.
Once the tree is built, each macro gets a ``BUFx16f`` of its own, placed
outside its pin edge level with its first clock pin, centred on the nearest
M5 ground strap of the core grid, and fed from the parent net of the leaf
that clocks most of its wrapper's flops. Leaves with equal counts go to the
one whose buffer stands nearest the clock pins, so that every run picks the
same leaf. Two buffers that share a strap
stand two rows apart. The macro is then
clocked at the leaf level of its collar over a wire of a few microns. A
macro clock pin loads 25 fF, more than a whole leaf of flops, so the buffer
is the largest one. ``hclk`` drives a small tree in the north-east corner.
The structure and its figures are in the plan (Clock structure).

The tree uses LVT buffers (``BUFx12`` at the root, ``BUFx4`` to ``BUFx12``
below), with clock wires estimated on M5 instead of the platform's average
clock wire, and without non-default rules. Then the SDC is read again with
``clock_tree_built`` set, so that the port budgets count from the mean clock
arrival, setup is repaired at the slow corner with a margin of 33 ps and hold at
both corners with 15 ps, and the cells are legalized again. Setup's margin
is the 99th percentile of the gap between the global-route view and
sign-off's (runs/correlation.rst) and the block's own 10 ps
(runs/margins.rst). Hold keeps more than its 6 ps gap,
because a top level's flat timing can read hold inside the block a few ps
worse than the block alone. Hold repair may use the
``HB1xp67`` to ``HB4xp67`` delay cells, which are otherwise kept out of the
netlist with the other ``xp`` cells.

``scripts/clock_report.tcl`` prints the insertion delay (minimum, mean and
maximum) and the skew of every register clock pin and every macro clock pin,
by clock, by floorplan region and for each macro against the flops on its own
leaf. It times the extracted wires and takes the arrival midway between the
early and late derates, as sign-off does. It also lists the registers of each
port interface and fails if any lies more than 5% of the period from its
clock's mean arrival (``CHECK_PORT_PERCENT`` changes the limit).

Routing and GDS
---------------

Global routing uses M2 to M7 for signals, with M1 for pins only, and an
adjustment of 0.25 on every layer. It is followed by slew, setup and hold
repair on the routed wires and an incremental reroute of what moved. ASAP7
has no antenna rules, so ``check_antennas`` only confirms that nothing is
flagged. Detailed routing runs with 8 threads on the same layers, and the
stage stops if a net is left unrouted. Its marker count is printed and judged
at sign-off.

Fill uses the fillers and decaps of all three flavours, because each gap
takes the flavour of its neighbours. The final stage
checks placement, routing and the power grid again and writes
``6_final.odb``, ``6_final.def`` and ``6_final.v``, the netlist without taps,
fillers and decaps. ``flow/stream.sh`` streams the DEF to ``6_final.gds`` with
KLayout and the platform's layer map (pins on datatype 251, labels on 2),
merging the standard cell GDS of all three flavours. The kit has no GDS for
the macros, so they stay empty cells, which is allowed for ``fake*`` masters
only.

ECO
---

The ECO stage (``flow/eco.tcl``, ``make eco``) runs between fill and the
final stage on every build. It reads ``5_3_fill.odb``, extracts it with the
flow's own extraction, which gives the same SPEF as sign-off's, and reads the
SDC again on those wires. It then takes the fillers out, repairs slew and
load, setup at the slow corner to a 15 ps margin and hold at both corners to
7 ps (the block's own 10 and 5 ps, and what the new routes can change),
legalizes only the new and resized cells, and routes again every net on
a changed cell. It also routes again every net whose kept wire ends on a
gcell line over one of its own pins, or touches a pin in two gcells. The
detailed router gives such a pin to a worker that holds none of its access
points, and pass-1's first ECO round stopped there with DRT-1231. The stage
fills again and writes ``5_4_eco.odb``, from which the final stage writes
``6_final``. When no repair changes a cell, the routes are kept as they are,
and the stage only fills again.

Hand-off
--------

``make handoff`` writes the views that the integration notes list (Hand-off
views) into ``build/handoff/``. The final database is extracted once, and the
one SPEF serves every corner, as in sign-off. Each Liberty view is written in
a session with only its corner loaded, and without the input driver
(``sdc_timing_view``), which ``write_timing_model`` would otherwise count into
every arc from a port. The BIST description lists the 18 macros in
``BIST_RESULT`` bit order with their place, and the west pin list gives every
west port north to south with its layer and position. ``scripts/check_lef.tcl``
holds the LEF to the database (outline, pin sides and layers, obstructions on
M1 to M7 only) and ``scripts/check_west_pins.tcl`` holds the pin list to the
order in the interface specification. ``flow/handoff.sh`` runs both, and
``make check-lef`` and ``make check-west-pins`` run them alone.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets. It prints each item as it goes
and exits with 1 on any miss.

=========================== ======================================================
Item                        Rule
=========================== ======================================================
utilization at floorplan    (cell area + macro area) / core = 53% within 0.5
utilization as placed       cells, taps and macros at most 65% of the core
core aspect                 height / width = 1.5 within 1%
macros                      18, each R0 or MY, flush with a core edge or 14 um
                            from it
channels                    side by side, macros abut on pin-free edges or
                            stand at least 14 um apart; stacked, they stand
                            the 0.54 um stack gap or 14 um apart; 7 shared
                            pin channels
pins                        data ports on the west edge on M4 and M6 in fabric
                            order, the rest on the north edge on M5 and M7
layers                      signal layers up to M7, only VDD and VSS above M7
scan                        every flop but the reset synchronizers' is an SDFH,
                            and no SI loops back to its own flop once stitched
=========================== ======================================================

Once the chains are stitched, their count, lengths, lockups and ends are
judged by ``scripts/check_scan.tcl`` against ``scan_chains.txt``.
``scripts/check_slvt.tcl`` counts the logic cells of each threshold flavour,
leaving out taps, fillers and decaps, and fails if SLVT cells are more than
28% of them. All three read the database named by ``CHECK_DB``, and
``flow_check`` runs them on ``3_3_place.odb``.
