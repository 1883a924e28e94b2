Clock insertion of clk_core
===========================

The clock tree stage was run on one placed database (``3_3_place.odb`` of
the RTL at commit b6a94e0, flow at commit 224e3bc) with the committed tree
and with three changes, and each result was read at the slow corner in func
mode with placement wires. Arrivals in the chain below are late arrivals
with the 5% OCV derate (``get_property arrival_max_rise``). The tables by
region come from ``scripts/clock_report.tcl``, which counts each pin midway
between its early and late arrival. All figures are estimates before routing
and rest on the macros' typical-only view.

Where the insertion goes
------------------------

The clock enters at the north edge (x 163 um) and the register tree's root
stands at the centroid of its sinks (84, 139 um), 215 um away. Late arrival
at each output on the way to the register tree::

    wire4176                BUFx12f SLVT  (162.9, 272.7)    29 ps
    wire4175                BUFx12f SLVT  (120.9, 201.3)   105 ps
    delaybuf_30_clk_core    BUFx12 LVT    (111.7, 185.8)   162 ps
    delaybuf_31_clk_core    BUFx12 LVT    (106.7, 170.2)   193 ps
    delaybuf_32_clk_core    BUFx12 LVT    ( 89.2, 154.5)   227 ps
    clkbuf_regs_0_clk_core  BUFx12 LVT    ( 84.2, 138.8)   255 ps
    clkbuf_0_clk_core_regs  BUFx12 LVT    ( 83.8, 138.8)   284 ps

Six H-tree levels and the leaf follow. The two ``wire`` buffers come from
``clock_tree_synthesis -repair_clock_nets``, which buffers the wire from the
clock input to the tree's root. That wire is long because the root sits at
the centroid, and the repair picks SLVT cells because the flow bars SLVT only
during the first placement repair. Both buffers lie on the common part of
every clk_core path, so the OCV derate costs no slack there.

The three delay buffers come from the tree builder's latency balancing
(``CTS-0036``: 33 delay buffers on clk_core, 9 on hclk). The builder puts the
304 clock gates on a tree of their own (clusters of up to four gates across
168 um), and each gate drives a tree of its own. It then delays every branch
to the slowest gated register. The deepest gated branches are the audio
NCO and loop-filter gates (up to 587 ps late arrival at their registers) and
the status snapshot gate, whose 559 registers lie 157 ps below its gate's
clock pin. To match them, the free registers get the three delay buffers at
their root, and the gate tree gets three more on each half (delaybuf 18 to 20
and 27 to 29) and 24 near its leaves.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree (slow corner, placement wires)
     - Free registers, mean late arrival
     - Gated registers, mean late arrival
     - After the tree, WNS
     - After the tree, TNS
   * - Committed, latency balancing on
     - 546 ps
     - 530 ps
     - -136.5 ps
     - -38.9 ns
   * - ``-no_insertion_delay`` (no balancing)
     - 462 ps
     - 549 ps
     - not run
     - not run
   * - No balancing, gates moved up to 40 um, two a net (67 gates)
     - 467 ps
     - 544 ps
     - -185.2 ps
     - -123.4 ns
   * - No balancing, gates moved up to 120 um, four a net (123 gates)
     - not read
     - not read
     - -117.7 ps
     - -76.5 ns

Without balancing, the free registers arrive 84 ps earlier, but the gated
registers then arrive 87 ps after them, and every path from a gated to a free
register loses that time. Moving each gate up its tree until its registers
arrive with the free ones closed only part of the gap, because the buffers
higher up stand far from most gates. Neither trial matched the balanced
tree's TNS, so the committed tree keeps the builder's balancing.

The insertion delay is therefore unchanged in this release, and the item
stays open. A tree that starts the gated branches higher, for example gates
placed and clocked from a level chosen by their own tree's depth before the
builder runs, or the 559-register snapshot split over several gates, is the
next step.

Committed tree by region
------------------------

``scripts/clock_report.tcl`` on the committed tree after setup and hold
repair (``4_cts.odb`` of the run above), clk_core flops::

    region                   sinks    min ps   mean ps    max ps   skew ps
    west band                 5748     411.6     456.3     474.9      63.4
    reorder row               1517     416.6     453.8     473.2      56.6
    merge and strip           7804     410.7     452.2     476.5      65.8
    SDP column                1279     435.0     455.6     472.5      37.5
    jitter block              2186     434.7     446.5     463.6      28.9
    north-east                1630     404.3     433.4     464.7      60.4
    centre (remainder)        1215     413.2     467.2     486.7      73.5
