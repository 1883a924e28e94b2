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

`make signoff` ran end to end from a clean checkout at commit 260a5a0
(`runs/release.rst`, run release in `runs/runs.rst`): every stage from
synthesis to GDS, the ECO stage and the hand-off were rebuilt, and every
design check of sign-off passed, the IR-drop check among them. Its only
failed item was `record`, since its figures had moved from those of pass-2 in
`runs/signoff.csv`. A second whole sign-off run on the same database with
`--record` renewed that file and gave SIGNOFF PASS; the own checks
(floorplan, SLVT, scan, scan simulation, clock report, xcheck) pass on the
final database. `signoff/pending` is empty. `make signoff` at commit 9062020 then
compared against the renewed record and passed, and `signoff run --release`
passed (see Release 1.0).

The RTL is frozen (`rtl/` unchanged since commit 4d84e5c) and the outline is
fixed at a core of 182.736 x 274.320 um in a die of 187.056 x 278.640 um.

Figures name the commit and the run (`runs/runs.rst`). Figures that rest on
the macros' typical-only timing view are estimates, and so are power and
IR drop.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane throughput | 96 bits per cycle, never stalled | 96.00 | 260a5a0, release (`test=workload`) | met |
| Egress peak | 128 bits per cycle | 128.00 | 260a5a0, release | met |
| First 16 bytes out | at most 16 cycles | 10 | 260a5a0, release | met |
| BIST pass | under 4,000 cycles | 2,571 | 260a5a0, release (`test=bist`) | met |
| Bench, coverage | all runs pass; 90% lines and branches | 12 of 12 runs, also on both netlists; 100% lines, 99.7% branches | 260a5a0, release | met |
| Mutants | 85% of 30, 70% of 20 | 90%, 95% | 260a5a0, release | met |
| Reorder protocol models | no error or deadlock | 4 configurations pass | e869a4e, `make model` | met |
| Size | about 80,000 cells after trial synthesis (ceiling 150,000) | 85,744 synthesized, 79,170 logic cells at REORDER_DEPTH 8 | 260a5a0, release | met |
| Utilization | 53% | 53.04% at floorplan, 62.77% routed | 260a5a0, release | met at floorplan |
| Outline | height 1.5 x width, fixed at RTL freeze | core 182.736 x 274.320 um, die 52,121.3 um2 | eb38b4a, pass-2 | fixed |
| clk_core setup, SS with OCV | 1.25 GHz (0.8 ns) | WNS +8.0 ps in func and bist (estimate) | 260a5a0, release | met |
| Hold, every mode and corner | 0 ps or better | +2.3 ps at FF (estimate) | 260a5a0, release | met |
| hclk setup | 400 MHz | met (estimate) | 260a5a0, release | met |
| Clock slew at flops, TT | at most 60 ps | 30.7 ps | 260a5a0, release | met |
| Port register skew | 5% of the period (ASAP7) | worst 45.2 ps, each clock within its limit (clocks check) | 260a5a0, release | met |
| Slew, capacitance | Liberty and SDC limits | no violator | 260a5a0, release (electrical check) | met |
| SLVT share | at most 28% | 3.96% of 109,586 cells | 260a5a0, release (`check_slvt`) | met |
| Scan | 16 chains within 10%, shift simulated | all 16 chains pass `check_scan`, all 16 shift | 260a5a0, release (`check_scan`, `scan_sim`) | met |
| Power, workload | | 156.2 mW, macros 122.1 mW (estimate) | 260a5a0, release | recorded |
| Static IR drop | at most 3% per rail | VDD 2.36%, VSS 2.58% (estimate) | 260a5a0, release | met |
| Routing | M1 to M7 signal, M8 and M9 power | no overflow; 0 router violations | 260a5a0, release | met |
| DRC, LVS | no class beyond a stock block's | DRC 0 judged markers, LVS 7 of 7 | 260a5a0, release | met |
| Equivalence, crossings | proved, every crossing listed | equiv 6 of 6, 758 crossings listed | 260a5a0, release | met |

## Release 1.0

Release 1.0 is commit 9062020. At that commit `make signoff` (stages reused,
their inputs equal in content to the clean run's at 260a5a0) ran the whole
sign-off against the renewed `runs/signoff.csv` and the own checks: SIGNOFF
PASS, 29 checks passed, make exit 0. `signoff run signoff/dptun_rx.toml
--release` on the same database then gave SIGNOFF PASS, 29 passed
(`runs/release.rst`). The integration guide still quotes pass-2's figures;
its swap to the release run's figures is open.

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
