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

Release 1.0 (commit 9062020) was signed off on one run. Two later clean
`make signoff` runs of commit b6a94e0 failed setup at SS in func mode by
0.4 and 2.3 ps, on the lane ingress path `u_lane1.st[0]` to
`u_lane1.pad_a_end[3]`, whose 23 cells were all SLVT; every other check
passed. The runs parted at the clock tree stage, because the stage chose
the macros' clock leaves in an order that changed from run to run
(`runs/repeat.rst`), and the release run's +8.0 ps was one draw from a spread
of about 10 ps.

Release 1.0.1 works on that:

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

The whole sign-off of run A's final database with `--record` gave SIGNOFF
PASS, 28 checks passed, and renewed `runs/signoff.csv` (`runs/release.rst`,
Release 1.0.1). Release 1.0.1 is not yet made: its release run, a clean
`make signoff` of the commit that holds the renewed record, has not run.

The RTL was frozen at commit 4d84e5c and changed for 1.0.1 only as listed
above. The outline is fixed at a core of 182.736 x 274.320 um in a die of
187.056 x 278.640 um.

Figures name the commit and the run (`runs/runs.rst`). Figures that rest on
the macros' typical-only timing view are estimates, and so are power and
IR drop. Run A's figures below are from commit cf70e42.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane throughput | 96 bits per cycle, never stalled | 96.00 | cf70e42, run A (`test=workload`) | met |
| Egress peak | 128 bits per cycle | 128.00 | cf70e42, run A | met |
| First 16 bytes out | at most 16 cycles | 10 | cf70e42, run A | met |
| BIST pass | under 4,000 cycles | 2,571 | cf70e42, run A (`test=bist`) | met |
| Bench, coverage | all runs pass; 90% lines and branches | 12 of 12 runs, also on both netlists; 100% lines, 99.70% branches | cf70e42, run A | met |
| Mutants | 85% of 30, 70% of 20 | 90%, 95% | cf70e42, run A | met |
| Reorder protocol models | no error or deadlock | 4 configurations pass | e869a4e, `make model` | met |
| Size | about 80,000 cells after trial synthesis (ceiling 150,000) | 86,156 synthesized, 79,497 logic cells at REORDER_DEPTH 8 | cf70e42, run A | met |
| Utilization | 53% | 62.50% routed | cf70e42, run A | met at floorplan (53.04%, 260a5a0) |
| Outline | height 1.5 x width, fixed at RTL freeze | core 182.736 x 274.320 um, die 52,121.3 um2 | cf70e42, run A | fixed |
| clk_core setup, SS with OCV | 1.25 GHz (0.8 ns); own margin +10 ps | WNS +16.1 ps in func and bist (estimate) | cf70e42, run A | met, with the own margin |
| Hold, every mode and corner | 0 ps or better; own margin +5 ps | +5.1 ps at FF in func, bist and shift (estimate) | cf70e42, run A | met, with the own margin |
| hclk setup | 400 MHz | met (estimate) | cf70e42, run A | met |
| Clock slew at flops, TT | at most 60 ps | 33.8 ps | cf70e42, run A | met |
| Port register skew | 5% of the period (ASAP7) | clk_core 18.5 ps at SS (40 allowed), hclk 12.4 ps (125 allowed) | cf70e42, run A (clocks check) | met |
| Clock insertion, clk_core | as low as the plan allows | mean arrival 420.2 ps at SS | cf70e42, run A | open (`runs/cts_plan.rst`) |
| Slew, capacitance | Liberty and SDC limits | no violator | cf70e42, run A (electrical check) | met |
| SLVT share | at most 28% | 2.86% of 107,982 cells | cf70e42, run A (`check_slvt`) | met |
| Scan | 16 chains within 10%, shift simulated | 16 chains of 1,406 and 1,407 flops pass `check_scan`, all 16 shift | cf70e42, run A (`check_scan`, `scan_sim`) | met |
| Power, workload | | 156.3 mW, macros 122.1 mW (estimate) | cf70e42, run A | recorded |
| Static IR drop | at most 3% per rail | VDD 2.36%, VSS 2.58% (estimate) | cf70e42, run A | met |
| Routing | M1 to M7 signal, M8 and M9 power | no overflow; 0 router violations | cf70e42, run A | met |
| DRC, LVS | no class beyond a stock block's | DRC 0 judged markers, LVS 7 of 7 | cf70e42, run A | met |
| Equivalence, crossings | proved, every crossing listed | equiv 6 of 6, 758 crossings listed | cf70e42, run A | met |
| Repeatable flow | the same database from every clean run | runs A and B identical at every stage | cf70e42, runs A and B | met |

## Release 1.0

Release 1.0 is commit 9062020. At that commit `make signoff` (stages reused,
their inputs equal in content to the clean run's at 260a5a0) ran the whole
sign-off against the renewed `runs/signoff.csv` and the own checks: SIGNOFF
PASS, 29 checks passed, make exit 0. `signoff run signoff/dptun_rx.toml
--release` on the same database then gave SIGNOFF PASS, 29 passed
(`runs/release.rst`). Two later clean runs of commit b6a94e0 did not repeat
it: both failed setup at SS, by 0.4 and 2.3 ps (see Status).

## Release 1.0.1

Not yet released. What stands:

| Step | Result | Run |
|---|---|---|
| Two clean `make signoff` runs of cf70e42, side by side, 8 threads | identical files at every stage to the final database | runs A and B (`runs/repeat.rst`) |
| Whole sign-off of run A's final database, `--record` | SIGNOFF PASS, 28 passed; setup +16.1 ps SS, hold +5.1 ps FF | run A (`runs/release.rst`) |
| The sign-off of run A's `make signoff`, started after the record was renewed in its checkout, then the own checks | SIGNOFF PASS, 29 passed (record within 2%); own checks 7 passed, 0 failed | run A (`runs/release.rst`) |
| Clean `make signoff` of the release commit, which holds the renewed record | not run | |
| `signoff run --release` on run A's database in a checkout of 69de9da (stages from cf70e42, equal in content) | SIGNOFF PASS, 29 passed, record 19 of 19 | run A (`runs/release.rst`) |
| `signoff run --release` on the release run | not run | |

Release 1.0.1 is made when a clean `make signoff` of the commit that holds
the renewed `runs/signoff.csv`, at the Makefile's defaults, gives SIGNOFF
PASS with every own check passing, and `signoff run --release` passes on its
database. The integration guide quotes run A's figures, which such a run
repeats if the flow does.

## Building and testing

You need the tools that the machine image provides: Yosys (with read_slang),
OpenROAD, Verilator 5, Icarus Verilog, KLayout, tclsh, python3, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. rumur (a Debian package) is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/dptun_rx.toml --only lock,design,bench,coverage,mutants` |
| `make place` | Synthesis, floorplan, pins, taps, power grid, scan swap, global placement, scan stitch, repair and detailed placement, with timing reports by mode and the floorplan checks |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-slvt`, `make xcheck` | Own checks: floorplan and scan targets, SLVT share, four-state simulation after reset |
| `make unit` | Unit testbenches |
| `make model` | Murphi models of the reorder protocol (outside CI) |
| `make cts route final` | Clock tree, routing, fill, the ECO stage, final database and GDS |
| `make eco` | The ECO stage alone: repairs on the routed, filled database with its own extraction, incremental route and fill (`5_4_eco.odb`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, scan, BIST and pin views in `build/handoff/`, with the LEF and pin-list checks |
| `make check-lef`, `make check-west-pins` | The hand-off's LEF against the database, and its west pin list against the interface specification |
| `make layout-png` | The README's layout picture from the final database |
| `make signoff` | Every stage from a clean checkout, then the full `signoff run` and the own checks (`scripts/own_checks.sh`: floorplan, SLVT, scan, scan simulation, clock report at SS and FF, xcheck). The own checks run even when the sign-off fails, and make fails at the end if anything failed |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. CI runs `.ci/run`.

The flow's stages run one after the other even under `make -j`
(`.NOTPARALLEL` in `flow/flow.mk`), because each stage is multi-threaded
already. Every OpenROAD stage runs at 8 threads (`FLOW_THREADS` in the
`Makefile`), the count at which `runs/signoff.csv` is recorded. At a fixed
thread count the flow repeats: two clean runs wrote identical databases
(`runs/repeat.rst`). `scripts/db_compare.sh A.odb B.odb` compares two
databases.
