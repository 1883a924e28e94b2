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

STATUS_TEXT

TARGETS_TABLE

## Building and testing

You need the tools that the machine image provides: Yosys (with read_slang),
OpenROAD, Verilator 5, Icarus Verilog, KLayout, tclsh, python3, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. rumur (a Debian package) is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/dptun_rx.toml --only lock,design,bench,mutants` |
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
