Implementation flow
===================

The block is built from RTL to a placed database by a small Tcl flow on Yosys
and OpenROAD, with the ASAP7 platform of the installed flow scripts used in
place. Each stage is a script in ``flow/`` and leaves a database in
``build/flow/``. You run it from the repository root with ``make``.

Running the flow
----------------

============== =========================================== =====================
Target         Stages                                      Result
============== =========================================== =====================
synth          Yosys synthesis                             ``1_synth.v``
floorplan      outline and macros, pins, taps, power grid, ``2_1_floorplan.odb``
               scan flop swap                              to ``2_5_scan.odb``
global_place   timing-driven global placement              ``3_1_gpl.odb``
place          repair, detailed placement, timing report   ``3_2_repair.odb``,
               by mode, floorplan and SLVT checks          ``3_3_place.odb``
============== =========================================== =====================

A stage runs again only when the content of one of its inputs changes. Each
stage keeps a hash of its inputs in ``build/flow/stamps/``, and that file is
rewritten only when the hash moves, so touching a script without changing it
starts nothing. Logs go to ``build/flow/logs/`` and reports to
``build/flow/reports/``. ``FLOW_BUILD`` and ``FLOW_RTL`` move the build folder
and replace the RTL file list, which is how you run the flow on a test top.
OpenROAD runs with 8 threads.

The targets ``cts``, ``route`` and ``final`` stop with a message until those
stages are written.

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
because they only switch while the tester runs both clocks at 10 ns.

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
the clock edge itself until the clock tree is built.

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
database for the floorplan check. Once the RTL is frozen, set ``core_fixed``
in ``flow/setup.tcl`` to the recorded width and height.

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
* The four SDP stores stand in one abutted column (MY, pins east) against the
  west band at the south edge, stream 0 at the top, near the SDP egress pins.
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

================ ============ ========== ========= ======================
Layer            Width (um)   Pitch (um) Direction Use
================ ============ ========== ========= ======================
M1, M2           0.018        0.54       rails     cell rows
M5               0.12         5.4        vertical  straps
M6               0.288        5.4        horizontal straps
M7               0.544        10.8       vertical  straps
M8               1.6          21.6       horizontal straps
M9               1.6          21.6       vertical  straps, block pins
M5 (macros)      0.12         2.16       vertical  over each macro
================ ============ ========== ========= ======================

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
stitched by location after placement, each ``SI`` loops back to its own
flop's ``QN``, so that no endpoint is left unconstrained. Global placement is
timing and routability driven at a target density of 0.60. Repair first fixes
slew, capacitance and fanout, then setup with LVT and RVT cells only, and only
if that leaves a violation, once more with SLVT allowed. Detailed placement
follows, and ``flow_report`` then reports setup in each mode at the slow
corner.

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
channels                    facing macros abut on pin-free edges or stand at
                            least 14 um apart, 7 shared pin channels
pins                        data ports on the west edge on M4 and M6 in fabric
                            order, the rest on the north edge on M5 and M7
layers                      signal layers up to M7, only VDD and VSS above M7
scan                        every flop but the reset synchronizers' is an SDFH
=========================== ======================================================

``scripts/check_slvt.tcl`` counts the standard cells of each threshold flavour
and fails if SLVT cells are more than 28% of them. Both read the database named
by ``CHECK_DB`` and the settings named by ``FLOW_SETUP``.

Clock structure
---------------

The clock tree comes after placement. ``clk_core`` will drive one tree, with
each macro's clock pin on the same leaf level as its collar flops. Before the
tree is built, the macros' clock pins are taken off the net, so that the tree
builder does not give them a separate macro tree, and afterwards they are
hung on the leaf buffers of their collars. ``hclk`` drives a small tree in the
north-east corner. Clock wires are estimated on M5, and the SDC is read again
once the tree is built, so that the port budgets count from the mean clock
arrival.
