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

The block is not signed off. The RTL is frozen (`rtl/` unchanged since
commit 4d84e5c) and the outline is fixed at a core of 182.736 x 274.320 um
in a die of 187.056 x 278.640 um, 53% utilized by the frozen RTL's cells
and macros at height 1.5 x width.

The second pass (`runs/pass2.rst`) rebuilt every stage from synthesis to
GDS at commit eb38b4a, and one whole `signoff run --record` judged its final
database before the ECO stage (run pass-2 in `runs/runs.rst`), which ended in
SIGNOFF FAIL with 25 checks passed. It closed
what the first pass missed in routing, hold and clock slew, and left one
setup endpoint at -20.8 ps, two slow-corner slews and the static VSS drop
at 3.17% against 3%. The ECO stage (`flow/eco.tcl`, between fill and
final), on the database's own extraction, which now equals sign-off's
(`runs/correlation.rst`), then repaired the setup endpoint and the slews.
Sign-off's slack and electrical checks on the database after the ECO stage
pass in every mode and corner (setup +3.0 ps at SS, hold +3.1 ps at FF).
The VSS drop is the one item left in `signoff/pending`. It needs the
register files' clock buffers placed away from the core's top edge, and so
a new clock-tree stage. The database after the ECO stage has not had a
whole sign-off run.

`make signoff` has not been run end to end from a clean checkout. The two
passes ran the same stages one target at a time.

Figures name the commit and the run (`runs/runs.rst`). Figures that rest on
the macros' typical-only timing view are estimates, and so are power and
IR drop.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane throughput | 96 bits per cycle, never stalled | 96.00 | eb38b4a, pass-2 (`test=workload`) | met |
| Egress peak | 128 bits per cycle | 128.00 | eb38b4a, pass-2 | met |
| First 16 bytes out | at most 16 cycles | 10 | eb38b4a, pass-2 | met |
| BIST pass | under 4,000 cycles | 2,571 | eb38b4a, pass-2 (`test=bist`) | met |
| Bench, coverage | all runs pass; 90% lines and branches | 12 of 12 runs, also on both netlists; 100% lines, 99.7% branches | eb38b4a, pass-2 | met |
| Mutants | 85% of 30, 70% of 20 | 90%, 95% | eb38b4a, pass-2 | met |
| Reorder protocol models | no error or deadlock | 4 configurations pass | e869a4e, `make model` | met |
| Size | about 80,000 cells after trial synthesis (ceiling 150,000) | 85,744 synthesized, 79,170 logic cells at REORDER_DEPTH 8 | eb38b4a, pass-2 | met |
| Utilization | 53% | 53.04% at floorplan, 62.61% routed | eb38b4a, pass-2 | met at floorplan |
| Outline | height 1.5 x width, fixed at RTL freeze | core 182.736 x 274.320 um, die 52,121.3 um2 | eb38b4a, pass-2 | fixed |
| clk_core setup, SS with OCV | 1.25 GHz (0.8 ns) | WNS +3.0 ps in func and bist (estimate) | ea74db1, pass-2 after its ECO stage (sign-off slack check) | met |
| Hold, every mode and corner | 0 ps or better | +3.1 ps at FF (estimate) | ea74db1, pass-2 after its ECO stage | met |
| hclk setup | 400 MHz | met (estimate) | eb38b4a, pass-2 | met |
| Clock slew at flops, TT | at most 60 ps | 29.6 ps | eb38b4a, pass-2 | met |
| Port register skew | 5% of the period (ASAP7) | worst 45.6 ps, each clock within its limit (clocks check) | eb38b4a, pass-2 | met |
| Slew, capacitance | Liberty and SDC limits | no violator | ea74db1, pass-2 after its ECO stage (sign-off electrical check) | met |
| SLVT share | at most 28% | 3.68% of 108,800 cells | eb38b4a, pass-2 (`check_slvt`) | met |
| Scan | 16 chains within 10%, shift simulated | 1,397 to 1,398 flops, 1 lockup; all 16 shift | 95d2d24, pass-1 (`check_scan`, `scan_sim`) | met |
| Power, workload | | 156.2 mW, macros 122.1 mW (estimate) | eb38b4a, pass-2 | recorded |
| Static IR drop | at most 3% per rail | VDD 2.83%, VSS 3.17% (estimate) | eb38b4a, pass-2 | open |
| Routing | M1 to M7 signal, M8 and M9 power | no overflow; 0 markers | eb38b4a, pass-2 | met |
| DRC, LVS | no class beyond a stock block's | DRC 0 judged markers, LVS 7 of 7 | eb38b4a, pass-2 | met |
| Equivalence, crossings | proved, every crossing listed | equiv 6 of 6, 758 crossings listed | eb38b4a, pass-2 | met |

## Release 1.0

Release 1.0 is not made. It needs one clean `make signoff` with nothing in
`signoff/pending`, then `signoff run signoff/dptun_rx.toml --release`. The
hand-off views (`make handoff`, see `doc/integration.rst`) have been
written and checked on pass-1's database only.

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
| `make signoff` | Every stage from a clean checkout, then the full `signoff run` and the own checks, the clock report among them |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. CI runs `.ci/run`.
