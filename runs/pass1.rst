First full pass to GDS and sign-off
===================================

The full design went through every stage with ``make final`` (8 threads) and
was then judged by one whole ``signoff run signoff/dptun_rx.toml --record``.
The database was built with the flow at commit 215d496 and judged with the
configuration at 95d2d24, which changed no stage script. The RTL is the one
that is frozen (see the README).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 10 40

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 178
     - 85,744 cells, 12,219.8 um2 of cells and 14,365.8 um2 of macros
   * - floorplan to scan swap
     - 177
     - core 182.736 x 274.320 um, 53.04%
   * - global placement, scan stitching
     - 113
     - 16 chains of 1,397 to 1,398 flops
   * - repair, SLVT repair, detailed placement
     - 1,996
     - setup WNS -11.2 ps, TNS -0.10 ns (flow SDC, placement wires)
   * - clock tree
     - 623
     - after the tree -192.5 ps, after repair -17.5 ps; 1,594 hold buffers
   * - global route
     - 1,700
     - no overflow (M2 30.9%, M3 39.1%); setup WNS -0.4 ps after repair; 250 hold buffers
   * - detailed route
     - 4,614
     - 3 markers left after 64 iterations
   * - fill, final, GDS
     - 195
     - 108,176 cells, 16,829.5 um2, 62.71% with macros

Most of the global-route stage and a third of detailed routing are pin
access. The clock tree's root net got its own H-tree and each clock gate a
local tree. The macro clock pins hang on the leaf that clocks most of their
collar flops. Sign-off puts the mean clk_core arrival at 424 ps (SS), 318 ps
(TT) and 259 ps (FF). The own clock report on the final database, with
OpenROAD's extraction at the slow corner, spreads the clk_core flops from 253
to 346 ps (93 ps) and the hclk flops from 175 to 207 ps, and reads every
macro clock pin at the arrival of the flops on its leaf. Its latencies are
about 120 ps below sign-off's. That difference has not been explained, so
the report's absolute figures are not relied on.

Sign-off
--------

The run took 47 minutes with ``-j 8`` and ended::

    SIGNOFF FAIL dptun_rx (not signed off): 24 passed; failed: routing, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The misses, as the tool printed them::

    fail rules/Metal_Spacing/M4: 3 ... inst:u_sdp_store_s1.u_macro and u_sdp_store_s0.mem_rdata[0] at 48.868 66.984 um ...
    fail setup/func/SS: -0.012064 ns (at least 0), aud1_ready to u_aud1_egress.skid_data_q[51]$_DFFE_PP_/D; 46 of 46924 endpoints miss, by 0.2304 ns in all
    fail hold/func/FF: -0.00024 ns (at least 0), u_jitter_mem_s2_a.u_regs.wdata_q[117]$_DFFE_PP_/QN to u_jitter_mem_s2_a.u_macro/wd_in[117]; 1 of 46364 endpoints miss
    fail slew/func/TT: 75.887 ps (at most 60), u_reorder_mem_l1_hi.rdata_q[10]$_DFFE_PP_/CLK; 66 of 22373 pins over
    fail slew/func/SS: 9 pins over; worst _106507_/A 0.3325 ns (at most 0.32)

The bist mode misses the same setup paths, and hold misses the same pin in
every mode at the fast corner. Everything else passed: the bench on RTL and
on both netlists (gatesim 24 of 24), coverage, mutants, equivalence and the
RTL proof, structure, crossings (758, all listed), placement, macros, the
grid, power and IR drop, DRC, LVS, corners, parasitics, the SDC, exceptions
and constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Specification
     - pass-1
   * - Setup slack, SS (func, bist)
     - 0 ps or better
     - -12.1 ps
   * - Setup slack, TT and FF
     - 0 ps or better
     - +93.4 ps, +151.9 ps
   * - Hold slack, FF
     - 0 ps or better
     - -0.24 ps
   * - Clock arrival, clk_core mean (SS, TT, FF)
     -
     - 424, 318, 259 ps
   * - Port register skew, clk_core (SS)
     - 40 ps
     - 18.7 ps
   * - Power, workload run (estimate)
     -
     - 160.6 mW, of which macros 122.1 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 3%
     - 2.37%, 2.58%
   * - Wire length
     -
     - 694,775 um, 1,067,123 vias
   * - DRC
     - no class beyond a stock block's
     - 0 judged markers (58,929 in 17 stock classes)

Power and IR drop rest on the macros' Liberty and the specification's macro
power, so both are estimates.

Causes and fixes
----------------

The three routing markers lie where the four SDP stores abut in their
column. Each store's lowest pin (rd_out[0]) starts 48 nm above its bottom
edge, and M4 spacing to the obstruction of the store below fails there. No
route can mend it. The floorplan now leaves 0.54 um (two rows, kept free of
cells) between stacked macros, and check_floorplan fails an abutted stack.
That needs a new placement, so it comes with the next pass.

All 66 clock pins over the slew limit are flops on the leaves that also
carry a macro clock pin, whose wire runs to the macro's pin edge. The ECO
round gives those leaves a BUFx16f in place of the BUFx8, and the clock-tree
stage now does the same.

The five worst setup misses, the only ones that the report lists, start at
the aud1_ready port, whose BUFx2 port buffer drives 19.5 fF into the skid
buffer's load logic. The other 41 endpoints were not read. The flow's own session,
with sign-off's parasitics, read the worst of them at -0.8 ps instead of
-12.1 ps, so the ECO repairs setup to a 15 ps margin. Hold (-0.24 ps at one
macro data pin) and the nine slow-corner slew pins go to the same round.

ECO round (eco-1)
-----------------

The ECO script ran on the routed database with the sign-off parasitics of
pass-1. Its repairs were the same in both attempts: 24 macro-clock leaves to
``BUFx16f``, 11 buffers on 6 slew nets, 342 cells resized (337 by flavour)
and 214 hold buffers, after which the flow read setup at +11.6 ps against
its 15 ps margin and hold at +9.8 ps against 10. Detailed routing did not
finish::

    eco: 1319 nets to route again
    [ERROR DRT-1231] Pin u_lane2.u_desc.g_entry\[16\].entry_q\[8\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_reorder_mem_l1_hi.rdata_q\[27\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 96 DRT-1231

A second attempt also took the wires off every net of every cell within
1 um of a changed one (18,651 nets in all). The same scan-enable pin lost its
access point again, nine minutes into the first routing pass. That attempt
was not kept. After the round's legalization, the cells within 1 um of both
failing flops are the same, in the same places, as in pass-1's database. The
flops' own nets were rerouted because a cell on them had changed, so their
access points are most likely lost to wires of other nets that pass over
the pins and stay in place, not to moved cells. The next round takes the
wires off those nets as well, or off every net while keeping the guides,
then finishes and runs sign-off on the result. The database of pass-1
stands unchanged.

Not run or not judged
---------------------

``make signoff`` has not yet been run end to end from a clean checkout; its
stages and the sign-off were run one after another here. The DRC deck ran
on 107 of the die's 532 windows, as the tool samples them. Antenna rules are
not applicable on ASAP7. The hand-off views were not written in this pass.
