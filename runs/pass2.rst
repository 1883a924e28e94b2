Second full pass
================

The second pass rebuilt every stage from synthesis with ``make place`` and
``make final`` (8 threads), from the flow of commit eb38b4a: the stacked SDP
stores 0.54 um apart, port buffers placed and sized at the repair stage,
repair margins of 15 ps for setup and hold after the tree, slew and load
kept 10% inside their limits, and the clock tree with its own macro
buffers and leaves of 12 sinks within 30 um (``cts_try.rst``). The
synthesized netlist is the frozen RTL's, unchanged in size.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 10 40

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 156
     - 85,744 cells
   * - floorplan to scan swap
     - 187
     - core 182.736 x 274.320 um, 53.04%
   * - global placement, scan stitching
     - 129
     - 16 chains of 1,397 to 1,398 flops, one lockup latch
   * - repair, SLVT repair, detailed placement
     - 2,408
     - 182 input and 537 output port buffers; setup WNS -12.0 ps (flow
       SDC, placement wires)
   * - clock tree
     - 970
     - after the tree -137.0 ps (pass-1 -192.5), after repair -28.9 ps
   * - global route
     - 2,186
     - no overflow (M2 31.1%, M3 39.2%); setup -13.0 ps after repair
   * - detailed route
     - 4,555
     - 0 markers after the last iteration (pass-1: 3)
   * - fill, final, GDS
     - 222
     - 108,800 cells, 16,781 um2, 62.61% with macros

Sign-off of the routed database
-------------------------------

Before the ECO stage, the database was judged by ``signoff run --only
routing,parasitics,slack,clocks,electrical,placement`` (6 jobs, 41 minutes),
on a copy in ``build/pass2``. The flow's own report on the same database,
now timed on its extraction, read the same setup and hold figures to the
picosecond. Sign-off printed::

    fail setup/func/SS: -0.02084 ns (at least 0), u_jitter_mem_s0_a.u_regs.u_collar.exp_pipe[2]$_SDFF_PP0_/QN
        to u_jitter_mem_s0_a.u_regs.u_collar.fail_q$_SDFFE_PP0P_/D; 1 of 46924 endpoints miss
    fail slew/func/SS: 2 pins over; worst _119705_/A1 0.3721 ns (at most 0.32), _080376_/Y 0.3721 ns
    fail pending/hold/*/FF: nothing fails under the pending row dptun_rx:slack:hold/*/FF: remove the row
    fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ...: remove the row
    fail pending/slew/*/TT: nothing fails under the pending row dptun_rx:clocks:slew/*/TT: remove the row

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Specification
     - pass-1
     - pass-2, before ECO
   * - Setup slack, SS (func, bist)
     - 0 ps or better
     - -12.1 ps, 46 endpoints
     - -20.8 ps, 1 endpoint
   * - Hold slack, FF (every mode)
     - 0 ps or better
     - -0.24 ps
     - +2.9 ps
   * - Setup slack, TT and FF
     - 0 ps or better
     - +93.4, +151.9 ps
     - +114.8, +159.8 ps
   * - Clock slew at TT
     - at most 60 ps
     - 75.9 ps at 66 pins
     - 29.6 ps
   * - Clock arrival, clk_core mean (SS, TT, FF)
     -
     - 424, 318, 259 ps
     - 424, 324, 268 ps
   * - Clock skew, clk_core (SS)
     -
     - 82.3 ps
     - 79.8 ps
   * - Slew at SS
     - 0.32 ns
     - 9 pins, 0.3325 ns
     - 2 pins, 0.3721 ns
   * - Routing markers
     - none
     - 3 (M4 spacing at the SDP stack)
     - 0
   * - Cells, cell area, utilization
     -
     - 108,176, 16,830 um2, 62.71%
     - 108,800, 16,781 um2, 62.61%
   * - Hold delay cells (HB1xp67 to HB4xp67)
     -
     - 12,934
     - 14,935

All figures rest on the macros' typical-only timing view and are estimates.

Whole sign-off
--------------

``signoff run signoff/dptun_rx.toml -D flow=build/pass2 -j 6 --record`` on
the same copy took 63 minutes and ended::

    SIGNOFF FAIL dptun_rx (not signed off): 25 passed; failed: ir; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail drop/VSS: 3.1666 % (at most 3), 22.2 mV at clkbuf_macro_u_reorder_mem_l1_hi_u_macro (82.134, 274.86)

The bench on the RTL and on both netlists (gatesim 24 of 24), coverage
(100% lines, 99.7% branches), mutants (90%, 95%), equivalence, the RTL
proof, structure, crossings (758, all listed), placement, macros, the grid,
power, routing, DRC (0 judged markers, 58,068 in stock classes, on 107 of
532 windows as the deck samples them), LVS, corners, parasitics, clocks, the
SDC, exceptions, constraints and goals passed. Power on the workload is
156.2 mW, of which the macros take 122.1 mW. The static drop is 2.83% on
VDD and 3.17% on VSS. Power and drop are estimates, because they rest on
the macros' Liberty and the specification's macro power.

The 17 worst VSS nodes lie in the top row of the reorder pin channels, at
the register files' own clock buffers and the fillers beside them. Each
``BUFx16f`` switches two 25 fF clock pins every cycle from the row next to
the core's top edge, where the clock-tree stage put it, level with the
macro's first clock pin. Pass-1 had no such cell there and read 2.58%. The
buffers should stand lower on the pin edge, nearer the middle of the
macro, which needs a new clock-tree stage.

Causes
------

The remaining setup miss is a BIST collar's expected-data pipeline flop,
an ``SDFHx1``, whose ``QN`` fans out to six loads (23.4 fF) with 302 ps of
slew. The global-route view read that net light, as it read 19 BIST
broadcast endpoints light on pass-1 (``correlation.rst``), and repair at
that stage did not see the miss. The two slow slews are the same kind of
net. The M4 markers are gone with the stack gap, the clock slew with the own
macro buffers, and the hold miss at the jitter macro's data pin with the
macro clocked at its collar's level.

The repair margins of 15 ps after the tree rest on pass-1's gap as it was
first read. The correlation of the flow's views with sign-off
(``correlation.rst``) puts the gap of the global-route view at 21 to 23 ps
for setup and 6 ps for hold (99th percentile), and 0 on extracted wires.
This pass kept 15 ps, so the next full rebuild may take 23 ps for setup and
6 ps for hold after the tree, which would also pad far fewer hold
endpoints. The ECO stage closes the remaining gap on extracted wires.

Clock tree as routed
--------------------

``scripts/clock_report.tcl`` on the final database before the ECO stage
(slow corner, extracted wires, arrival midway between the derates)::

    clk_core flops           21379     377.1     424.3     457.0      79.8
    hclk flops                 994     201.7     212.5     227.4      25.6
    clk_core macros             24     416.8     433.1     447.7      30.8

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Region (clk_core, SS)
     - Flops
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - West band
     - 5,748
     - 429.4
     - 449.6
     - 61.0
   * - Reorder row
     - 1,517
     - 425.2
     - 444.2
     - 57.5
   * - Merge and strip
     - 7,804
     - 424.2
     - 452.7
     - 65.4
   * - SDP column
     - 1,279
     - 427.7
     - 446.7
     - 37.0
   * - Jitter block
     - 2,186
     - 414.5
     - 436.7
     - 40.0
   * - North-east
     - 1,630
     - 405.4
     - 437.0
     - 59.8
   * - Centre
     - 1,215
     - 438.1
     - 457.0
     - 71.6

The port registers of every interface lie within 30 ps of their clock's
mean (test pins -29.9 ps, audio egress -15.5 ps, lane ingress -5.3 ps),
against the 40 ps that 5% of the period allows. The macro pins arrive on
average 9 ps after the flops.

ECO stage, first attempt
------------------------

The ECO stage ran on ``5_3_fill.odb`` with 8 threads. Its repairs matched a
trial session on the same database, where they took setup from -20.8 to
+2.8 ps (estimated wires on the new buffers)::

    [INFO RSZ-0038] Inserted 23 buffers in 14 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0033] No hold violations found.
    eco: 42 nets on changed cells to route again
    eco: 244 more nets touch a pin on a gcell line or in two gcells

Detailed routing then reported 16,018 nets with pins that their guides did
not reach, and crashed after 38 minutes::

    Error: net402 7 pin not visited #guides = 47
    Error: checkConnectivity break, net haddr[5]
    Command terminated by signal 11

That session had extracted the database itself (``load_parasitics``) before
it routed. ``extract_parasitics`` rewrites the routed wires without the
router's patches, so the router found pins of untouched nets unreached. The
earlier round on pass-1's database had read a SPEF written elsewhere and
routed without this fault. The extraction now runs in a session of its own
(``flow/eco_extract.tcl``, which writes ``5_3_fill.spef``), and the round
reads that SPEF.

ECO stage, second attempt
-------------------------

With the extraction in its own stage (82 s), the round made the same
repairs and routed the same 286 nets with 6 threads. No pin went unreached,
and the markers fell from 3,699 after the first iteration to 0 after the
sixth::

    [INFO DRT-0199]   Number of violations = 3699.
    [INFO DRT-0199]   Number of violations = 477.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 violations after detailed route
    flow: eco took 3693.11 s

The final stage and the GDS were then written from ``5_4_eco.odb``. The
flow's own report on that final database, timed on its extraction as
sign-off times it, reads::

    report: 6_final func slow (extracted wires): setup WNS 3.0 ps, TNS 0.0 ps, 0 failing; hold WNS 12.5 ps ...
    report: 6_final func fast (extracted wires): setup WNS 161.2 ps ... hold WNS 3.1 ps, TNS 0.0 ps, 0 failing

with no slew, capacitance or fanout violator at either corner, and
``check_floorplan`` and ``check_scan`` pass on it. ``signoff run --only
parasitics,slack,electrical`` (12 jobs, 11 minutes) then judged it::

    FAIL  electrical   19 of 20 items passed, 642 s
            fail pending/slew/*/SS: nothing fails under the pending row ...: remove the row
    FAIL  slack        63 of 65 items passed, 655 s
            fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row

Setup is +3.0 ps at SS in func and bist, hold +3.1 ps at FF in every mode,
and nothing else fails, so those rows are gone from ``signoff/pending``. The
database after the ECO stage has not had a whole sign-off run, so its IR
drop, DRC, LVS, routing check and gate-level bench are not judged. Most of the round's hour is
the detailed router's first iteration over the whole die.
