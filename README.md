# dptun_rx

dptun_rx is the DisplayPort-over-USB4 tunnel receiver of a monitor-hub chip.
It takes the three receive lanes of an asymmetric USB4 link (32 bits per lane
per cycle), restores tunnel order across them, removes the tunnel headers and
delivers the main stream at 128 bits a cycle, the SDPs of up to four MST
streams, and audio paced by a digital PLL and 40-bit NCO per stream. It has
AHB-Lite registers, memory BIST over its 18 SRAM macros and 16 scan chains.
It is one flat block in ASAP7 at 1.25 GHz.

![placed floorplan](runs/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking
(`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review
table (`doc/design_review.rst`) and notes for chip integration
(`doc/integration.rst`). Run records are in `runs/`.

## Status

The block is not signed off. The RTL, the reorder protocol models, the
self-checking testbench, the constraints of the three modes and the flow
through detailed placement are complete at full size. The placed design
meets the placement bar (worst setup slack -11.2 ps at the slow corner in
func and bist, against -40 ps). Clock tree, routing,
GDS and the full sign-off run have scripts but have not been run through on
the full design, so the RTL is not frozen and the outline is provisional.
Closed items, open items and their causes are in `runs/`.

Figures name the commit and the run (see `runs/runs.rst`). Figures that rest
on the macros' typical-only timing view are estimates.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane throughput | 96 bits per cycle, never stalled | 96.00 | 5d38f8a, bench-3 (`test=workload`) | met |
| Egress peak | 128 bits per cycle | 128.00 | 5d38f8a, bench-3 | met |
| First 16 bytes out | at most 16 cycles | 10 | 5d38f8a, bench-3 | met |
| BIST pass | under 4,000 cycles | 2,571 | 5d38f8a, bench-3 (`test=bist`) | met |
| Bench, coverage | all runs pass; 90% lines and branches | 12 of 12 runs; coverage passes | 5d38f8a, bench-3 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 5d38f8a, bench-3 | met |
| Reorder protocol models | no error or deadlock | 4 configurations pass | e869a4e, `make model` | met |
| Size | about 50,000 cells (ceiling 100,000) | 79,649 logic cells at REORDER_DEPTH 8 | 0962c4a, synth-d8 | over the estimate, under the ceiling |
| Utilization | 53% | 53.04% at floorplan, 56.76% placed | 74b105a, place-4 | met at floorplan |
| Outline | height 1.5 x width | core 182.736 x 274.320 um | place-4 | provisional until RTL freeze |
| clk_core setup, SS with OCV | 1.25 GHz (0.8 ns) | WNS -11.2 ps at placement, ideal clocks (estimate) | 74b105a, place-4 | open until routed |
| Hold | 0 ps or better, also at FF | -10.2 ps before the clock tree | 74b105a, place-4 | open |
| hclk setup | 400 MHz | +373 ps at placement (estimate) | 74b105a, place-4 | open until routed |
| SLVT share | at most 28% | 1.83% of 89,276 cells | 74b105a, place-4 | met at placement |
| Scan | 16 chains within 10% | 16 chains of 1,397 to 1,398 flops, 1 lockup | place-4 (`check_scan`) | met |
| Early sign-off | constraints and taps | lock, placement, exceptions, constrained, sdc pass | place-4 (`runs/early.rst`) | met |
| Static IR drop | at most 3% per rail | not run | | open |
| Routing | M1 to M7 signal, M8 and M9 power | not routed | | open |
| DRC, LVS | clean | not run | | open |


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
| `make cts route final` | Clock tree, routing, fill, final database and GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, scan, BIST and pin views in `build/handoff/` |
| `make signoff` | Every stage from a clean checkout, then the full `signoff run` and the own checks |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. CI runs `.ci/run`.
