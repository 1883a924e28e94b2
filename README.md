# dptun_rx

dptun_rx is the DisplayPort-over-USB4 tunnel receiver of a monitor-hub chip.
It takes the three receive lanes of an asymmetric USB4 link (32 bits per lane
per cycle), restores tunnel order across them, removes the tunnel headers and
delivers the main stream at 128 bits a cycle, the SDPs of up to four MST
streams, and audio paced by a digital PLL and 40-bit NCO per stream. It has
AHB-Lite registers, memory BIST over its 18 SRAM macros and 16 scan chains.
It is one flat block in ASAP7 at 1.25 GHz.

![routed layout](runs/layout.png)

The specification is in `doc/`: the plan with its floorplan and clocking
(`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the review
table (`doc/design_review.rst`) and notes for chip integration
(`doc/integration.rst`). Run records are in `runs/`.

## Status

The block is not signed off. The RTL is frozen: `rtl/` has not changed since
commit 4d84e5c, and the outline is fixed at a core of 182.736 x 274.320 um
(die 187.056 x 278.640 um), which 53% utilization of the frozen RTL's
12,219.8 um2 of cells and 14,365.8 um2 of macros gives at height 1.5 x width.

The full design has been through every stage to GDS and one whole sign-off
run (pass-1, `runs/pass1.rst`). That run passed 24 checks and failed four:
routing (3 M4 spacing markers where the SDP stores abut), slack (setup
-12.1 ps at the slow corner, hold -0.24 ps at the fast corner), clocks (clock
slew up to 75.9 ps at 66 flops, 60 allowed) and electrical (9 pins at
0.3325 ns, 0.32 allowed). Each miss stands in `signoff/pending`. The stack gap
in the floorplan and the clock leaf buffers are in the scripts for the next
pass. The ECO round for the timing and slew misses did its repairs but its
detailed route stopped on a pin without access point (DRT-1231), so pass-1's
database stands. `make signoff` has not yet been run end to end from a clean
checkout; pass-1 ran its stages and the sign-off one after another.

Figures name the commit and the run (see `runs/runs.rst`). Figures that rest
on the macros' typical-only timing view are estimates, and so are power and
IR drop.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane throughput | 96 bits per cycle, never stalled | 96.00 | 95d2d24, pass-1 (`test=workload`) | met |
| Egress peak | 128 bits per cycle | 128.00 | 95d2d24, pass-1 | met |
| First 16 bytes out | at most 16 cycles | 10 | 95d2d24, pass-1 | met |
| BIST pass | under 4,000 cycles | 2,571 | 95d2d24, pass-1 (`test=bist`) | met |
| Bench, coverage | all runs pass; 90% lines and branches | 12 of 12 runs, also on both netlists; 100% lines, 99.7% branches | 95d2d24, pass-1 | met |
| Mutants | 85% of 30, 70% of 20 | 90%, 95% | 95d2d24, pass-1 | met |
| Reorder protocol models | no error or deadlock | 4 configurations pass | e869a4e, `make model` | met |
| Size | about 50,000 cells (ceiling 100,000) | 85,744 synthesized, 79,170 logic cells at REORDER_DEPTH 8 | 95d2d24, pass-1 | over the estimate, under the ceiling |
| Utilization | 53% | 53.04% at floorplan, 62.71% routed | 95d2d24, pass-1 | met at floorplan |
| Outline | height 1.5 x width, fixed at RTL freeze | core 182.736 x 274.320 um | 95d2d24, pass-1 | fixed |
| clk_core setup, SS with OCV | 1.25 GHz (0.8 ns) | WNS -12.1 ps, 46 endpoints (estimate) | 95d2d24, pass-1 | open |
| Hold, every mode and corner | 0 ps or better | -0.24 ps at one macro pin, FF (estimate) | 95d2d24, pass-1 | open |
| hclk setup | 400 MHz | met (estimate) | 95d2d24, pass-1 | met |
| Clock slew at flops, TT | at most 60 ps | 75.9 ps at 66 pins | 95d2d24, pass-1 | open |
| Port register skew | 40 ps (clk_core) | 18.7 ps | 95d2d24, pass-1 | met |
| Slew, capacitance | Liberty and SDC limits | 9 pins at 0.3325 ns (0.32) | 95d2d24, pass-1 | open |
| SLVT share | at most 28% | 2.94% of 108,176 cells | 95d2d24, pass-1 (`check_slvt`) | met |
| Scan | 16 chains within 10%, shift simulated | 1,397 to 1,398 flops, 1 lockup; all 16 shift | 95d2d24, pass-1 (`check_scan`, `scan_sim`) | met |
| Power, workload | | 160.6 mW, macros 122.1 mW (estimate) | 95d2d24, pass-1 | recorded |
| Static IR drop | at most 3% per rail | VDD 2.37%, VSS 2.58% (estimate) | 95d2d24, pass-1 | met |
| Routing | M1 to M7 signal, M8 and M9 power | no overflow; 3 M4 spacing markers | 95d2d24, pass-1 | open |
| DRC, LVS | no class beyond a stock block's | DRC 0 judged markers, LVS 7 of 7 | 95d2d24, pass-1 | met |
| Equivalence, crossings | proved, every crossing listed | equiv 6 of 6, 758 crossings listed | 95d2d24, pass-1 | met |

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
| `make eco` | One repair round on the final database with the last sign-off run's parasitics, then the final database and GDS again |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, scan, BIST and pin views in `build/handoff/` |
| `make signoff` | Every stage from a clean checkout, then the full `signoff run` and the own checks |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. CI runs `.ci/run`.
