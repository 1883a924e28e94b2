# dptun_rx

dptun_rx is the DisplayPort-over-USB4 tunnel receiver of a monitor-hub chip.
It takes the three receive lanes of an asymmetric USB4 link (32 bits per lane
per cycle), restores tunnel order across them, removes the tunnel headers and
delivers the main stream at 128 bits a cycle, the SDPs of up to four MST
streams, and audio paced by a digital PLL and 40-bit NCO per stream. It has
AHB-Lite registers, memory BIST over its 18 SRAM macros and 16 scan chains.
It is one flat block in ASAP7 at 1.25 GHz.

![routed layout](runs/layout.png)

The specification is in `doc/`: the plan with its floorplan and clock
structure (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review
table (`doc/design_review.rst`) and notes for chip integration
(`doc/integration.rst`). Run records are in `runs/`.

## Status

Release 1.0.1 is commit b832bcc. Its release run, run R, was a clean
`make signoff` at the Makefile's defaults: SIGNOFF PASS with 29 checks
passed, all 7 own checks passed, and `signoff run --release` on its database
passed too (`runs/release.rst`). Every database and netlist of run R equals
that of run A, an earlier clean run of the same flow, byte for byte
(`runs/repeat.rst`).

Release 1.1 is commit 7af7073. It adds the AHB ERROR response for accesses
that no register takes, as an ECO on the 1.0.1 database (see Release 1.1
below). Its release run, run S, was a clean `make signoff` that built 1.0.1
and the ECO: SIGNOFF PASS for both configurations (29 and 30 checks passed),
all 7 own checks passed on each database, and `signoff run --release` passed
on both (`runs/release.rst`).

Release 1.2 is commit 33d02b4. It puts clock gates on the macro clock pins,
as a power ECO on the 1.1 database, and cuts the workload power from 156.3
to 81.7 mW (estimates). Its release run, run T, built 1.0.1, 1.1 and 1.2
from a clean checkout and gave SIGNOFF PASS for all three configurations,
with every own check passed, in 4 h 52 min; part of it was run by hand in the
order that `make signoff` now follows (see Release 1.2 below). `signoff run
--release` was not run on 1.2, and would fail its mutant check, where only
the held bench counts.

Release 1.3 is commit d79d5a9. It stops a core reset from starting a BIST
pass, as a logic ECO on the 1.2 database. Its release run, run V, was a
clean `make signoff` from an empty build folder, unaided: it built 1.0.1,
1.1, 1.2 and 1.3 and gave SIGNOFF PASS for all four configurations (29, 30,
30 and 30 checks passed), with every own check, in 6 h 18 min
(`runs/release.rst`). Its 1.0.1 and 1.3 final databases write the same DEF
and route guides as those of run U, the earlier run that first built 1.3
(see Release 1.3 below).

The RTL was frozen at commit 4d84e5c and changed for 1.0.1 only as listed
under Release 1.0.1. Releases 1.1, 1.2 and 1.3 change it only through the patches in
`eco/ahb_error/`, `eco/sram_clock_gate/` and `eco/bist_start/`. The outline is fixed at a core of 182.736 x 274.320 um in
a die of 187.056 x 278.640 um.

Figures name the commit and the run (`runs/runs.rst`). Figures that rest on
the macros' typical-only timing view are estimates, and so are power and IR
drop. The table gives release 1.0.1 (run R, commit b832bcc). Run R's sign-off
figures equal run A's (commit cf70e42) but for the RTL simulation time.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane throughput | 96 bits per cycle, never stalled | 96.00 | b832bcc, run R (`test=workload`) | met |
| Egress peak | 128 bits per cycle | 128.00 | b832bcc, run R | met |
| First 16 bytes out | at most 16 cycles | 10 for packets with nothing ahead; up to 28 behind a truncated packet | b832bcc, run R; d76ff53, `test=shapes` | met, except behind a truncated packet (Known limits) |
| BIST pass | under 4,000 cycles | 2,571 | b832bcc, run R (`test=bist`) | met |
| Bench, coverage | all runs pass; 90% lines and branches | 12 of 12 runs, also on both netlists; 100% lines, 99.70% branches | b832bcc, run R | met |
| Mutants | 85% of 30, 70% of 20 | 90%, 95% | b832bcc, run R | met |
| Reorder protocol models | no error or deadlock | 4 configurations pass | e869a4e, `make model` | met |
| Size | about 80,000 cells after trial synthesis (ceiling 150,000) | 86,156 synthesized, 79,497 logic cells at REORDER_DEPTH 8 | b832bcc, run R | met |
| Utilization | 53% | 62.50% routed | b832bcc, run R | met at floorplan (53.04%, 260a5a0) |
| Outline | height 1.5 x width, fixed at RTL freeze | core 182.736 x 274.320 um, die 52,121.3 um2 | b832bcc, run R | fixed |
| clk_core setup, SS with OCV | 1.25 GHz (0.8 ns); own margin +10 ps | WNS +16.1 ps in func and bist (estimate) | b832bcc, run R | met, with the own margin |
| Hold, every mode and corner | 0 ps or better; own margin +5 ps | +5.1 ps at FF in func, bist and shift (estimate) | b832bcc, run R | met, with the own margin |
| hclk setup | 400 MHz | met (estimate) | b832bcc, run R | met |
| Clock slew at flops, TT | at most 60 ps | 33.8 ps | b832bcc, run R | met |
| Port register skew | 5% of the period (ASAP7) | clk_core 18.5 ps at SS (40 allowed), hclk 12.4 ps (125 allowed) | b832bcc, run R (clocks check) | met |
| Clock insertion, clk_core | as low as the plan allows | mean arrival 420.2 ps at SS | b832bcc, run R | open (`runs/cts_plan.rst`) |
| Slew, capacitance | Liberty and SDC limits | no violator | b832bcc, run R (electrical check) | met |
| SLVT share | at most 28% | 2.86% of 107,982 cells | b832bcc, run R (`check_slvt`) | met |
| Scan | 16 chains within 10%, shift simulated | 16 chains of 1,406 and 1,407 flops pass `check_scan`, all 16 shift | b832bcc, run R (`check_scan`, `scan_sim`) | met |
| Power, workload | | 156.3 mW, macros 122.1 mW (estimate) | b832bcc, run R | recorded |
| Static IR drop | at most 3% per rail | VDD 2.36%, VSS 2.58% (estimate) | b832bcc, run R | met |
| Routing | M1 to M7 signal, M8 and M9 power | no overflow; 0 router violations | b832bcc, run R | met |
| DRC, LVS | no class beyond a stock block's | DRC 0 judged markers, LVS 7 of 7 | b832bcc, run R | met |
| Equivalence, crossings | proved, every crossing listed | equiv 6 of 6, 758 crossings listed | b832bcc, run R | met |
| Repeatable flow | the same database from every clean run | runs A, B and R identical at every stage | cf70e42 and b832bcc, runs A, B and R | met |

## Release 1.0

Release 1.0 is commit 9062020. At that commit `make signoff` (stages reused,
their inputs equal in content to the clean run's at 260a5a0) ran the whole
sign-off against the renewed `runs/signoff.csv` and the own checks: SIGNOFF
PASS, 29 checks passed, make exit 0. `signoff run signoff/dptun_rx.toml
--release` on the same database then gave SIGNOFF PASS, 29 passed
(`runs/release.rst`). Two later clean runs of commit b6a94e0 did not repeat
it: both failed setup at SS, by 0.4 and 2.3 ps (see Release 1.0.1).

## Release 1.0.1

Release 1.0.1 is commit b832bcc, made by run R.

Release 1.0 (commit 9062020) was signed off on one run. Two later clean
`make signoff` runs of commit b6a94e0 failed setup at SS in func mode by
0.4 and 2.3 ps, on the lane ingress path `u_lane1.st[0]` to
`u_lane1.pad_a_end[3]`, whose 23 cells were all SLVT; every other check
passed. The runs parted at the clock tree stage, because the stage chose
the macros' clock leaves in an order that changed from run to run
(`runs/repeat.rst`), and the release run's +8.0 ps was one draw from a spread
of about 10 ps.

Release 1.0.1 changes:

- The clock tree stage now repeats. Two clean runs of commit cf70e42, side
  by side at 8 threads (runs A and B), wrote identical files at every stage
  from synthesis to the final database; their GDS differ only in the dates
  that the format carries (`runs/repeat.rst`).
- The lane ingress holds a new pad region one cycle before its slots
  (commit 6eed8cd), and the audio loop filter and NCO were cut where the
  placement report still needed SLVT (commits 2a39696, cd51f7f). Each change
  was reviewed against the specification by a reviewer new to it
  (`doc/design_review.rst`, Review of the 1.0.1 RTL changes). SLVT cells fell
  from 3.96% to 2.86% of the placed cells.
- The repair margins aim at the block's own margins of +10 ps setup and +5 ps
  hold at sign-off (`runs/margins.rst`). Run A's sign-off read +16.1 ps and
  +5.1 ps.
- `make signoff` runs every own check even when the sign-off fails, and the
  flow's stages no longer race under `make -j`.
- The clock insertion delay of clk_core was analysed and is unchanged.
  Without the tree builder's latency balancing the gated registers arrived
  87 ps after the free ones, and two trials that moved the clock gates up the
  tree were worse after the tree than the balanced tree
  (`runs/cts_plan.rst`). That item is open.

| Step | Result | Run |
|---|---|---|
| Two clean `make signoff` runs of cf70e42, side by side, 8 threads | identical files at every stage to the final database | runs A and B (`runs/repeat.rst`) |
| Whole sign-off of run A's final database, `--record` | SIGNOFF PASS, 28 passed; setup +16.1 ps SS, hold +5.1 ps FF | run A (`runs/release.rst`) |
| Clean `make signoff` of the release commit b832bcc, which holds the renewed record | SIGNOFF PASS, 29 passed (record 19 of 19); own checks 7 passed, 0 failed; every database equal to run A's | run R (`runs/release.rst`, `runs/repeat.rst`) |
| `signoff run --release` on run R's database | SIGNOFF PASS, 29 passed, record 19 of 19 | run R (`runs/release.rst`) |

Still open in 1.0.1: the clock insertion delay of clk_core (420.2 ps mean
arrival at SS, `runs/cts_plan.rst`), and the first-bytes latency behind a
truncated packet (see Known limits).

## Release 1.1

Release 1.1 gives the AHB slave the two-cycle ERROR response for a transfer
with `hsize` other than a word, an unaligned or unmapped offset, or a write
to a read-only register (`doc/interface.rst`, Registers, Error response).
It is made as an ECO on the 1.0.1 database. The released RTL and flow
scripts are unchanged. The testbench `tb/` gained two phases after release
1.0.1, `latency behind cut packets` (b2abb80) and the BIST phases after
traffic (9067f99), so the 1.0.1 configuration's bench, coverage and mutants
in run S include them; `tb/` and the 1.1 bench patch are now held by the
specification's lock. `eco/ahb_error/` holds the RTL change, the
testbench change and the register unit bench change as patches, which
`make eco-src` applies to a copy in `build/eco/ahb_error/src/`, and the ECO
script `eco/ahb_error/eco.tcl`. It copies the fan-in cones of `hreadyout_q`,
the new `hresp_q` and the port `hresp` from the resynthesized patched RTL
into the 1.0.1 final database, removes the tie cell that held `hresp` low,
stitches `hresp_q` into scan chain 15, places the new cells with every 1.0.1
cell locked, and reroutes incrementally (`runs/eco_ahb_error.rst`). The plan
was reviewed before the patch was written (`doc/design_review.rst`, Review of
the 1.1 ERROR response). The sign-off configuration is
`signoff/dptun_rx_ahb_error.toml`, with the same locked limits, a
`[frozen]` table and goals on the size of the change.

Release 1.1 is commit 7af7073 and run S, its clean `make signoff` (3 h 23
min), whose every DEF and netlist equals those of runs R and E
(`runs/repeat.rst`). The table gives run S. Run E is the ECO (`make
eco-final`) at commit 8ff7b25, 8 threads, on run A's 1.0.1 databases, which
equal run R's byte for byte. Run E2, the ECO of a
`make signoff` in run R's own checkout at c8b7908, wrote the same ECO and
final databases, netlist, DEF and scan description as run E, byte for byte
(`runs/eco_ahb_error.rst`).

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Clean `make signoff` of both configurations | SIGNOFF PASS and own checks on 1.0.1 and on the ECO | SIGNOFF PASS 29 and 30 passed, records 19 of 19; own checks 7 of 7 on each; 3 h 23 min | 7af7073, run S | met |
| `signoff run --release` | SIGNOFF PASS, nothing open | SIGNOFF PASS on both databases, 29 and 30 passed | 7af7073, run S | met |
| Own checks on the ECO database | floorplan, SLVT, scan, scan simulation, clock report, xcheck | 7 passed, 0 failed; chain 15 holds 1,408 flops, all 16 shift | 7af7073, run S | met |
| Frozen | ports, pins, pin order, outline, placement and clock tree of 1.0.1 | 0 changes; the removed tie cell and the new flop on the hclk tree are the listed exceptions | 7af7073, run S | met |
| Size of the change | cells added at most 60, removed at most 4, moved 0, nets rerouted at most 300 | 38 added, 1 removed, 0 resized, 0 moved, 144 nets rerouted | 7af7073, run S | met |
| Equivalence | the ECO netlist against the resynthesized patched RTL | 22,509 registers, 522 outputs and 2,284 macro inputs proved | 7af7073, run S | met |
| clk_core setup, SS; hold, FF | 0 ps or better; own margins +10 and +5 ps | +17.9 ps; +5.1 ps (estimate) | 7af7073, run S | met, with the own margins |
| `hresp` output, SS and FF | 1.0 ns output budget at 400 MHz | setup +1,263.8 ps, hold +60.5 ps | 8ff7b25, run E (run S's database writes the same DEF) | met |
| Bench, coverage, mutants of the patched RTL | all runs pass; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs, also on both netlists; 100% lines, 99.70% branches; 30 of 30, 20 of 20 (drawn in `ahb_slave`, `ahb_regs` and the top, with the BIST phases of 9067f99) | 7af7073, run S | met |
| Register unit bench of the patched RTL | passes on 1.1, fails on 1.0 | 6 of 6 unit benches pass (`make eco-unit`) | 8ff7b25 | met |
| Power, IR drop, clock slew | as 1.0.1 | 156.3 mW, VDD 2.36%, VSS 2.58%, 33.8 ps (estimates) | 7af7073, run S | met |
| DRC, LVS | no class beyond a stock block's | DRC 0 judged markers, LVS 7 of 7 | 7af7073, run S | met |

`make handoff` writes the 1.1 views from the ECO database, and its timing
views have the `hresp` clock-to-output arc. `make handoff-1.0` writes the
1.0.1 views.

Release 1.1 has nothing open of its own; the items open since 1.0.1 (clock
insertion delay, first-bytes latency behind a truncated packet) and the
bench gaps E10 and E11 stay as listed under Known limits.

## Release 1.2

Release 1.2 puts a clock gate (the design's `clk_gate`) on each of the 24
macro clock pins, enabled by the wrapper's registered enable, so that a
macro's clock pins see only the edges that access it. The function is 1.1's:
the 1.1 bench passes on the patched RTL unchanged. It is a power ECO on the
1.1 final database: `eco/sram_clock_gate/` holds the RTL patch, the reorder
unit bench patch, the gate trial, the ECO script and the hold stage, and its
sign-off configuration is `signoff/dptun_rx_sram_clock_gate.toml`. The plan
(the plan, Release 1.2) was reviewed before the patch was written
(`doc/design_review.rst`, Review of the 1.2 macro clock gates). The hold
stage (`hold.tcl`) puts one delay cell ahead of each macro input with less
than 6 ps of hold at FF on the routed, extracted ECO: five, ahead of
`u_reorder_mem_l2_lo`, whose clock pins arrive later than in 1.1. The gate
checks (`gate_check.sv`), bound into the macro models and run with the held
bench as the configuration's extra bench, fail a run on a macro clock edge
with its port's enable low or inside a core reset. `make handoff` writes the
1.2 views, `make handoff-1.1` and `make handoff-1.0` the earlier ones.

Release 1.2 is commit 33d02b4 and run T (`runs/release.rst`,
`runs/eco_sram_clock_gate.rst`). Run T was `make signoff` in a clean clone
of 33d02b4 until the 1.1 ECO build had ended. Its `make -j 2` phases had run
one after the other there, because the sub-makes read the flow's
`.NOTPARALLEL`, so the make was stopped and the remaining steps were run by
hand on the same checkout and build folder, side by side, in the order that
`scripts/make_signoff.sh` (commit 71be949) now gives `make signoff`. That
form has not run whole.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| `make signoff` of all three | SIGNOFF PASS and the own checks on 1.0.1, 1.1 and 1.2, at most 5 hours | SIGNOFF PASS 29, 30 and 30 passed, records 19 of 19; own checks 7 of 7 on each, and 24 of 24 gated pins toggle as their enables; 4 h 52 min, the steps after the 1.1 ECO build by hand | 33d02b4, run T | met, but for the hand-run steps |
| Workload power | as the plan derives: at most 83.0 mW, macros at most 48.5 mW | 81.7 mW against 156.3 mW in 1.1; macros 47.9 mW against 122.1 mW (estimates) | 33d02b4, run T | met |
| Static IR drop | at most 3% per rail | VDD 1.13%, VSS 1.19% (estimate, func workload) | 33d02b4, run T | met |
| Size of the change | added at most 30, removed at most 18, moved 0, rerouted at most 350 | 29 added (24 gates, 5 delay cells), 18 removed, 0 moved, 184 nets rerouted | 33d02b4, run T | met |
| Macro clock arrival | within 5 ps of 1.1 at SS and FF | 21 of 24 pins; `u_reorder_mem_l2_lo` `wclk` and `rclk` +9.0 to +12.2 ps at SS and FF, `u_jitter_mem_s0_a` +7.1 ps late at FF (func, on the sign-off SPEFs) | 33d02b4, run T (`make gate-arrivals`) | open for three pins; the margins hold on their paths |
| Setup SS; hold FF, in func, bist and shift | own margins +10 and +5 ps | setup +17.2 ps at SS; hold +5.1 ps at FF, in all three modes (estimate) | 33d02b4, run T | met, with the own margins |
| Frozen, equivalence | the 1.1 ports, pins, outline, placement and clock tree; the ECO netlist against the patched RTL | frozen 7 of 7 (the macros, removed buffers and gates are the listed exceptions); equiv 6 of 6, 22,533 registers and 2,284 macro inputs proved | 33d02b4, run T | met |
| Bench, coverage of the patched RTL | 1.1 bench unchanged, 90% | 12 of 12 runs, also on both netlists; 100% lines, 99.70% branches | 33d02b4, run T | met |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90.0%) and 17 of 20 (85.0%), with the gate checks; by the held bench alone 83.3% and 60.0% | 33d02b4, run T | met; at `--release`, where only the held bench counts, not met |
| DRC, LVS | no class beyond a stock block's | DRC 0 judged markers, LVS 7 of 7 | 33d02b4, run T | met |
| CI | under 20 minutes with the 1.2 checks | 7 of 7 steps passed in 12 min 8 s, beside run T's first stages | 33d02b4, local run of `.ci/run` with an empty HOME | met |

Open in 1.2: the clock arrival of three macro clock pins moved more than
5 ps (`runs/eco_sram_clock_gate.rst`); six mutant survivors in the memory
wrappers and the top, and the mutant bars by the held bench alone, which
bind at `signoff run --release` (83.3% and 60.0%); `make signoff` in its
present form has not run whole.

## Release 1.3

Release 1.3 stops a core reset from starting a BIST pass. With `mbist_en`
and `mbist_start` held high across a core reset, 1.2 ran a second pass
2,572 cycles after the release, because the start pin's synchronizer and
its edge flop were both reset to 0. In 1.3 the synchronizer is not reset
and the edge flop resets to 1, so a pass needs a rising edge of the pin seen
after the pin has been low (the plan, Release 1.3). It is a logic ECO on the
1.2 final database: `eco/bist_start/` holds the RTL, bench and unit patches
and the ECO script, and its sign-off configuration is
`signoff/dptun_rx_bist_start.toml`. The bench patch's new test and the unit
patch's fail on the 1.2 sources and pass on 1.3's (`runs/eco_bist_start.rst`).
`make handoff` writes the 1.3 views.

Run U (`runs/release.rst`) built every stage from an empty build folder in
two `make signoff` invocations and a hand-run 1.3 sign-off: the first was
stopped after a side trial's route and its own 1.1 route ran out of memory
together, the second (commit bddce87) passed 1.0.1, 1.1 and 1.2 but lost the
1.3 ECO's route to memory beside the 1.2 sign-off, and `make signoff-1.3`
then ran by hand after `make handoff` had built the 1.3 ECO alone. `make
signoff` now keeps sign-offs away from routes (98a70a5) and gives them 12
jobs (d79d5a9). Run V, a clean clone of d79d5a9 with `build/` a link to an
empty folder, ran `make signoff` whole from 14:58:53 to 21:17:19: every step
passed, and no step was run by hand. Its peak memory was 25.7 GB, with the
1.0.1 sign-off beside the 1.3 hand-off.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| No pass from a reset | no reset starts a pass; the next rising edge does | bench `test_bist_reset` and `mbist_tb` fail on 1.2 (a pass 2,572 cycles after the release) and pass on 1.3 | b2625d0, scratch builds; bddce87, run U | met |
| Sign-off of 1.3 | SIGNOFF PASS and the own checks | SIGNOFF PASS, 30 passed (the record now passes), record 19 of 19 against the figures of run U's `signoff run --record` (`runs/signoff.csv`); own checks 7 of 7, 24 of 24 gated pins | d79d5a9, run V | met |
| `make signoff` of all four | SIGNOFF PASS and own checks on 1.0.1, 1.1, 1.2 and 1.3 in one run | SIGNOFF PASS 29, 30, 30 and 30 passed; records 19 of 19 on the first three, 19 of 19 on 1.3; own checks 7 of 7 on each, 24 of 24 gated pins on 1.2 and 1.3; 6 h 18 min, unaided | d79d5a9, run V | met |
| Size of the change | added at most 12, removed at most 12, moved 0, rerouted at most 300 | 4 added (3 cone cells, 1 hold buffer), 5 removed (the reset gates), 0 moved, 70 nets rerouted | d79d5a9, run V | met |
| Setup SS; hold FF | own margins +10 and +5 ps | setup +15.0 ps at SS, hold +5.1 ps at FF (estimates); the worst path is 1.2's, and its 2.2 ps less come from the input budget's reference pin (`runs/eco_bist_start.rst`) | d79d5a9, run V | met, with the own margins |
| Workload power | the 1.2 goals, at most 83.0 and 48.5 mW | 81.67 mW, macros 47.89 mW (estimates); IR drop 1.19% | d79d5a9, run V | met |
| Mutants | 85% of 30, 70% of 20 | 26 of 30 (86.7%) and 20 of 20 by the design's own bench | b2625d0, `make bist-test`; d79d5a9, run V | met, also by the design's own bench alone |
| CI | under 20 minutes | 7 of 7 steps in 18 min 5 s at 4 jobs, niced, beside run U | 26bc83d, local `.ci/run` with an empty HOME | met |

Open in 1.3: the four mutant survivors (`runs/eco_bist_start.rst`); 1.2's
open items stand. `signoff run --release` was not run on 1.3.

## Known limits

- A video packet behind a truncated packet on the same lane leaves later than
  the 16-cycle first-bytes rule, because the truncated packet's pad words
  leave first. The interface specification (Stream egress) bounds it from the
  cycle in which the last pad word ahead is written. The bench phase
  `latency behind cut packets` (`test=shapes`) measured 24 cycles for a
  64-byte packet behind a 252-byte packet cut after one payload word, and at
  most 28 cycles over 46 such packets, each within that bound (commit
  d76ff53, `signoff run --only bench`). The RTL is unchanged.
- The clock insertion delay of clk_core is 420.2 ps at SS, as 1.0.1
  (`runs/cts_plan.rst`).
- Mutants that survive in unchanged code: in the 1.0.1 configuration, three
  of 30 and one of 20 (`runs/bench_mutants.rst`); in the ECO configuration's draw,
  `jitter_bist_req` inverted at one macro's `bist_req` (the top) and
  `core_link_rst` stuck at 0 (`ahb_regs`), and in its control draw
  `bist_toggle_seen_q` stuck at 0 (`ahb_regs`). The last phases of
  `test=bist` and `test=bist_fail` (commit 9067f99) fail with each of these
  three when it is applied by hand to a copy of the RTL, and the ECO
  configuration's mutants in run S caught 30 of 30 and 20 of 20.
- The 1.1 bench holds `hready` low from another slave under an erroring
  address phase in no run, and no bench asserts `hresetn` in the second
  ERROR cycle (review cases E10 and E11).

## Building and testing

You need the tools that the machine image provides: Yosys (with read_slang),
OpenROAD, Verilator 5, Icarus Verilog, KLayout, tclsh, python3, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. rumur (a Debian package) is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run --only lock,design,bench,coverage,mutants` of the 1.0.1 configuration, then `make eco-test`, `make gate-test` and `make bist-test`, the same checks of the 1.1, 1.2 and 1.3 configurations on their patched copies |
| `make place` | Synthesis, floorplan, pins, taps, power grid, scan swap, global placement, scan stitch, repair and detailed placement, with timing reports by mode and the floorplan checks |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-slvt`, `make xcheck` | Own checks: floorplan and scan targets, SLVT share, four-state simulation after reset |
| `make unit` | Unit testbenches |
| `make model` | Murphi models of the reorder protocol (outside CI) |
| `make cts route final` | Clock tree, routing, fill, the ECO stage, final database and GDS |
| `make eco` | The ECO stage alone: repairs on the routed, filled database with its own extraction, incremental route and fill (`5_4_eco.odb`) |
| `make handoff` | Release 1.3: GDS, LEF, Liberty, netlist, SPEF, SDC, scan, BIST and pin views of the 1.3 ECO database in `build/handoff/`, with the LEF and pin-list checks |
| `make handoff-1.2`, `make handoff-1.1`, `make handoff-1.0` | The same views of releases 1.2, 1.1 and 1.0.1 in `build/handoff_1_2/`, `build/handoff_1_1/` and `build/handoff_1_0/` |
| `make check-lef`, `make check-west-pins` | The hand-off's LEF against the database, and its west pin list against the interface specification |
| `make layout-png` | The README's layout picture from the final database |
| `make eco-src`, `make eco-unit` | The patched copy of RTL and benches; the unit benches on it |
| `make eco-final` | Release 1.1: synthesis of the patched RTL, the cones, extraction of the 1.0.1 wires, the ECO script, final database, GDS and timing reports in `build/eco/ahb_error/flow/` |
| `make eco-crop` | The picture of the change in `runs/eco_ahb_error.png` |
| `make gate-src`, `make gate-unit`, `make gate-final`, `make gate-crop`, `make gate-arrivals`, `make gate-survivors` | Release 1.2: the patched copy and its unit benches; synthesis, gate trial, ECO, hold stage, final database, GDS and reports in `build/eco/sram_clock_gate/flow/`; the crops in `runs/`; macro clock arrivals and macro path slacks of 1.1 and 1.2 after both sign-offs; what each mutant survivor of the 1.2 sign-off changes within the held bench's reach |
| `make bist-src`, `make bist-unit`, `make bist-final`, `make bist-test` | Release 1.3: the patched copy and its unit benches; synthesis, cones, extraction of the 1.2 wires, the ECO script, final database, GDS and reports in `build/eco/bist_start/flow/`; the configuration's bench, coverage and mutants |
| `make signoff` | Every stage of 1.0.1 and the 1.1, 1.2 and 1.3 ECOs from a clean checkout, the four sign-offs and their own checks (`scripts/make_signoff.sh`): each finished release's hand-off runs beside the next ECO build, and the four sign-offs follow one another after the last ECO build, the 1.3 hand-off beside the first, so that no sign-off runs beside a detailed route (about 21 GB each). A sign-off is the full `signoff run` and the own checks (`scripts/own_checks.sh`: floorplan, SLVT, scan, scan simulation, clock report at SS and FF, xcheck), and for 1.2 and 1.3 the per-pin toggle check of the gates (`gate_activity.py`). A configuration's first sign-off, with no rows in `runs/signoff.csv`, records its figures. Every step runs even when an earlier one fails, and make fails at the end if anything failed |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. CI runs `.ci/run`.

The flow's stages run one after the other even under `make -j`
(`.NOTPARALLEL` in `flow/flow.mk`), because each stage is multi-threaded
already. Every OpenROAD stage runs at 8 threads (`FLOW_THREADS` in the
`Makefile`), the count at which `runs/signoff.csv` is recorded. At a fixed
thread count the flow repeats: two clean runs wrote identical databases
(`runs/repeat.rst`). `scripts/db_compare.sh A.odb B.odb` compares two
databases.
