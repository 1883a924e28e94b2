Placement of the full design
============================

The block was placed with ``make place``: Yosys synthesis (85,762 cells,
12,220 um2 at REORDER_DEPTH 8), floorplan, pins, taps, power grid, scan flop
swap, global placement, scan stitching, repair and detailed placement. The
outline that 53% utilization and a 1.5 aspect give for that area is a core of
182.736 x 274.320 um in a die of 187.056 x 278.640 um.

Global placement without the timing-driven mode (place-1)
---------------------------------------------------------

The first run spent its time in the resizer inside timing-driven global
placement. Ten minutes into the stage its first iteration had worked through
24,600 of 82,733 pins::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
           24600 |     +0.0% |    1073 |      875 |     58133
    flow: global_place took 650.64 s   (stopped)

Global placement now runs by wire length alone with only the slow corner
loaded, and timing is repaired after scan stitching. It takes 109 s.

One scan-port path held repair (place-2)
----------------------------------------

The first repair_timing after stitching sat on one endpoint for ten minutes::

    after repair_design: setup WNS -418.4 ps, TNS -364083.3 ps
           1* | ... | -418.365 | ... | 3941 | u_regs.slave.hrdata_q[30]/SI

That is the first flop of chain 15, in the hclk domain, timed in the flow's
SDC from scan_in's input delay on clk_core. No sizing can fix it. The flow's
own SDC now bounds scan paths by the 10 ns shift period, and every
repair_timing call limits each endpoint to 100 passes. The mode SDCs still
time that path in func and bist (see the open items below).

Merged BIST registers (place-3)
-------------------------------

After repair_design the worst paths all started at one collar register::

    -664.1 u_sdp_store_s3.u_regs.u_collar.exp_pipe[2] -> u_sdp_store_s3.u_regs.u_collar.fail_q
    -634.2 u_sdp_store_s3.u_regs.u_collar.exp_pipe[2] -> u_sdp_store_s2.u_regs.u_collar.fail_q
    -396.7 u_sdp_store_s3.u_regs.u_collar.exp_pipe[2] -> u_reorder_mem_l0_lo.u_collar.fail_q

Flat synthesis had merged the equal expected-data and compare pipelines of
the 18 collars, and the three BIST broadcast stages, into one copy each, so
one flop in the south-west corner drove the compares of every macro across
the die. The synthesis script now keeps those 75 flops. It also removes the
synthesized buffer trees before repair_design, so that the core reset's tree
is rebuilt from the placement.

Placement meets the bar (place-4)
---------------------------------

With both fixes, on the RTL of commit 74b105a, the worst paths after
repair_design (func, slow corner) were::

    -434.3    1  scan_in[15] -> u_regs.status_link.copy_q[269]/SI
    -396.1    8  u_lane0.in_v -> u_lane0.pad_a_ptr[*]
    -379.9    8  u_lane0.in_v -> u_lane0.wr_ptr_q[*]
    -348.0   32  u_audio.u_filter.hot[*] -> u_audio.u_filter.acc_a[*]
    -295.8    1  u_core_rst_sync.stage[1] -> u_sdp.info_rp_q
    -254.5   33  u_audio.u_filter.quo[*] -> u_audio.u_filter.quo[*]

The lane path is 22 cells deep from the registered lane valid to the pad
region pointers (1,053 ps in gates, two wire buffers); the loop filter's ALU
path is 18 cells. The flow's repair then reached::

    after repair_timing without SL: setup WNS -178.1 ps, TNS -31070.6 ps

A second repair stage in a fresh session then allowed SLVT cells (a second
pass in the same session had placed none), and detailed placement followed::

    after repair_timing with SL: setup WNS -11.3 ps, TNS -92.8 ps
    3_3_place: setup WNS -11.2 ps, TNS -101.9 ps
    check: SLVT share: ok (1.83% of 89276 cells, limit 28%)

The scan-port path was still timed in func and bist by the mode SDCs
(scan_in[15] at -434.1 ps, scan_out[0] at -78.6 ps), because the SI check is
timed even with scan_en held at 0. The common SDC now bounds the scan ports
by the 10 ns shift period in every mode but shift, with the reason beside
it. Re-timed with that change on the same database:

=========== ============================ ==============================
Mode        Setup, slow corner           Hold before the clock tree
=========== ============================ ==============================
func        -11.2 ps, 20 failing         -10.2 ps, 63 failing
bist        -11.2 ps, 20 failing         -10.2 ps, 63 failing
shift       +4,512.6 ps                  -10.6 ps, 65 failing
=========== ============================ ==============================

The worst setup paths are all in lane 1's ingress (``u_lane1.st[0]`` to
``wr_ptr_q[6]``, then ``pad_b_end`` and ``pad_b_ptr``). That meets the
placement bar of -40 ps. The database was built with the earlier SDC, so the
next run starts again from the floorplan; hold is left for the repair after
the clock tree.

Open after this run:

- the lane ingress truncation and pad-region logic is the worst path with
  11 ps to find, and the loop filter's ALU reached -348 ps before repair;
  both are candidates for a pipeline stage if the clock tree costs margin;
- the single synchronous core reset reaches every clk_core flop in one
  cycle (about -300 ps before repair); if it fails after the tree it gets a
  registered copy per region;
- the clock tree was tried alone on an unrepaired copy: 138.5 ps of skew on
  clk_core, the clock gates on a tree of their own, and macro pins up to
  68 ps after the flops of their leaf.

Checks on the stitched database that CI judges (``3_1_scan.odb``)::

    check_floorplan: all checks passed (utilization at floorplan 53.04%, as
      placed 56.76%, aspect 1.5012, 7 shared pin channels, 597 west pins in
      order, 22,366 scan flops, chains judged by check_scan)
    check_slvt: SLVT 0 of 85,745 cells (0.00%), LVT 33.8%, RVT 66.2%
    check_scan: all checks passed (16 chains of 1,397 to 1,398 flops, ratio
      1.0007, 1 lockup, 7 synchronizer first stages each followed by a scan flop)

Each of these checks was seen to fail on a damaged copy: a scan flop whose SI
still loops back, a database with 40% SLVT cells, and a macro moved 5 um.
