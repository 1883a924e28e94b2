Flow and sign-off timing correlation on pass-1
==============================================

The flow's timing views of pass-1 were set against sign-off's on pass-1's own
databases (``build/pass1``, flow at 215d496, sign-off run at 95d2d24). Each
view was timed in an OpenROAD session of its own with one thread, in the func
mode, setup at the slow corner and hold at the fast corner, with the flow's
libraries and the committed ``constraints/func.sdc``.
``scripts/endpoint_slacks.tcl`` writes the slack of every endpoint of one
view, and ``scripts/slack_gap.py`` compares two such lists endpoint by
endpoint. The sessions ran the scripts of a6838e9 with the changes recorded
here. No stage, ECO or sign-off run was repeated.

Sign-off's view
---------------

With sign-off's SPEF read ahead of the SDC, the own session reproduces
sign-off's figures. All 94,368 endpoint slacks in sign-off's timing list
agree to 0.001 ps. Setup at SS and hold at FF::

    endpoint_slacks: max 47662 paths, worst -12.06 ps, TNS -230.4 ps, 46 failing endpoints
    endpoint_slacks: min 46901 paths, worst -0.24 ps, TNS -0.2 ps, 1 failing endpoints

That session reads the flow's SEQ libraries, not sign-off's copies without
the ICG ``when`` conditions. Those conditions sit only on the ICG's CLK to
GCLK fall arc, which no rising-edge check uses, so they change no figure
here. The flow's own extraction of ``6_final.odb`` writes a SPEF that differs
from sign-off's SS SPEF only in its ``*DATE`` line. The tech LEF has no cut
resistance, but ``setRC.tcl`` (``set_layer_rc -via``) puts 17.2, 11.8, 8.2
and 6.3 ohm on V1 to V8, sign-off's values, and the stage databases carry
them. V9 stays at 0 against sign-off's 6.3 ohm, and it carries no
signal. Extraction, cut resistance, libraries, the macro derate (one SDC for
both) and the port driver are therefore the same in both tools. Sign-off uses
one SPEF for all three corners, and so does the flow.

Causes
------

**The extracted wires never reached the timer.** ``extract_parasitics``
leaves its result in the database, and the timer went on with pin loads
alone, whether the extraction came before or after the SDC. The clock port
shows it. The flow's view of pass-1 and sign-off read::

    flow:       2.3361   19.2234    5.0489    5.0489 ^ clk_core (in)
    sign-off:  16.6341    0.0757    0.0415    0.0415 ^ clk_core (in)

The flow's post-route view (``report.tcl`` on ``6_final``) was a view without
wires. It read setup at +54.0 ps with nothing failing, and hold at -37.1 ps
at the slow corner and -26.7 ps at the fast one (79 endpoints). Its clock
arrived 142 ps early at the mean (281.8 ps against 423.9 ps at SS). Of that,
56 ps lie between the clk_core pin on the north edge and the trunk: the
port's ``BUFx4`` driver sees 16.6 fF of route to ``wire3777``, 117 um away,
and the late arrival at ``delaybuf_36_clk_core/A`` is 77.2 ps with the wire
and 21.4 ps without it.

**The port budgets' reference register was chosen on pin loads.** When the
SDC is read, ``at_mean_arrival`` picks the register clock pin nearest the
mean arrival, and every port delay counts from that pin. ``report.tcl``,
``eco.tcl`` and every stage read the SDC before any parasitics are in, so the
pin is picked without wires. Timed on the wires later, that pin no longer
arrives where sign-off's pick does, and every port path moves with it, by
0.79 ps in the func mode at SS, 5.1 ps at FF, 7.4 ps for hclk, and 12.9 ps in
the ECO session, which reads the flow SDC at both corners. There aud1_ready counted from
``u_sdp.u_hdr.g_entry[37].word_q[10]`` (late arrival 438.9 ps), where
sign-off counts from ``u_lane2.mem_wdata_q[102]`` (451.9 ps). Once the SDC
is read again after the wires, the flow's view equals sign-off's at every
endpoint.

**The ECO's -0.8 ps was another path.** The ECO session's worst endpoint was
``u_jitter_mem_s3_a.u_regs.wdata_q[109]`` at -0.83 ps, which sign-off also
reads at -0.83 ps. In the same session the aud1_ready path read +0.87 ps, not
-0.8 ps. The 11.3 ps quoted for pass-1 compares two different paths, and the
real gap on the aud1_ready path was 12.9 ps, all of it from the reference
register.

**Hold at the macro pin was not a view gap.** The global-route view read
``u_jitter_mem_s2_a.u_macro/wd_in[117]`` at +0.64 ps at FF, 0.9 ps above
sign-off. The hold repair of that stage stopped below its 10 ps margin::

    final |       0 |     250 |            0 |    +0.1% |   2.469 |   0.000 | u_jitter_mem_s2_a.u_macro/wd_in[117]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The ECO's +9.8 ps after its own repair was never judged by sign-off. The
path itself is short (``QN``, one ``INVx1``, 70.6 ps), its flop hangs on
``clknet_leaf_842`` while the macro's clock pin is on ``clknet_leaf_1003``
38.6 ps later, and the macro needs 50 ps of hold. With wires, every macro
clock pin arrives 4 to 55 ps after the flops of its own leaf at FF (the route
to the macro's pin edge), where the pass-1 clock report read +0.0 ps.

**The clock report read no wires, and the late arrival.** At SS its clk_core
mean of 302.1 ps was the late arrival without wires. The wires add 150.5 ps
to the late mean (452.6 ps), and the midway between early and late
arrival, which sign-off's mean and the port budgets use, is 28.7 ps below the
late one (423.9 ps). The 18 macro clock pins that ``all_registers`` returns
were also counted as flops, which moves the mean by less than 0.1 ps.

Paths
-----

Slacks in ps. The views are sign-off's, the flow's post-route view of pass-1
(``report.tcl`` with the extraction that never reached the timer), pass-1's
ECO session (flow SDC, both corners, sign-off's SPEF read after the SDC), the
flow's view with the fixed extraction, and the same with the SDC read again
after the wires. Setup rows are at SS and hold rows at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 8 8 8 8 23

   * - Path (start to end)
     - Check
     - Sign-off
     - Pass-1 flow
     - ECO session
     - Fixed
     - Fixed, SDC again
     - Cause of the differences
   * - ``aud1_ready`` to ``u_aud1_egress.skid_data_q[51]``
     - setup
     - -12.06
     - +98.95
     - +0.87
     - -11.27
     - -12.06
     - no wires, reference register off the mean (0.79 ps, and 12.94 ps at
       two corners)
   * - ``u_mbist_pipe_jitter.active_q`` to ``u_jitter_mem_s3_a.u_regs.wdata_q[109]``
     - setup
     - -0.83
     - +287.77
     - -0.83
     - -0.83
     - -0.83
     - no wires
   * - ``u_mbist_pipe_jitter.active_q`` to ``u_jitter_mem_s3_b.u_regs.wdata_q[20]``
     - setup
     - +28.16
     - +301.96
     - +28.16
     - +28.16
     - +28.16
     - no wires (the global-route view reads +63.58, see below)
   * - ``strm_ready`` to ``u_strm_egress.out_data_q[121]``
     - setup
     - +42.75
     - +168.32
     - +55.69
     - +43.54
     - +42.75
     - no wires, reference register
   * - ``u_jitter_mem_s1_b.u_regs.addr_q[2]`` to ``u_jitter_mem_s1_a.u_macro/addr_in[2]``
     - setup
     - +111.27
     - +229.09
     - +111.27
     - +111.27
     - +111.27
     - no wires
   * - ``u_reorder_mem_l0_lo.u_macro/rdata_out[62]`` to ``rdata_q[62]``
     - setup
     - +320.80
     - +423.75
     - +320.80
     - +320.80
     - +320.80
     - no wires
   * - ``u_aud0_egress.out_data_q[36]`` to ``aud0_data[36]``
     - output setup
     - +106.37
     - +237.10
     - +93.43
     - +105.58
     - +106.37
     - no wires, reference register (an output gains what an input loses)
   * - ``haddr[5]`` to ``u_regs.slave.hrdata_q[7]``
     - setup
     - +282.45
     - +708.74 (worst to that end)
     - +275.08
     - +275.08
     - +282.45
     - no wires, hclk reference register 7.37 ps off
   * - ``u_regs.image_link.hold_q[145]`` to ``image_q[145]`` (crossing)
     - max delay
     - +547.83
     - +686.96
     - n/a
     - +547.83
     - +547.83
     - no wires, the flow SDC times a worse path to that end (from
       ``hresetn``, +106.34)
   * - ``hresetn`` to ``u_hrst_core_sync.stage[0]/RESETN``
     - recovery
     - +548.27
     - +619.01
     - +540.90
     - +540.90
     - +548.27
     - no wires, hclk reference register
   * - ``u_jitter_mem_s2_a.u_regs.wdata_q[117]`` to ``u_macro/wd_in[117]``
     - hold
     - -0.24
     - -22.08
     - -0.24
     - -0.24
     - -0.24
     - no wires (the macro pin's leaf wire missing)
   * - ``u_jitter_mem_s2_a.u_regs.wdata_q[97]`` to ``u_macro/wd_in[97]``
     - hold
     - +23.16
     - +9.96
     - +23.16
     - +23.16
     - +23.16
     - no wires (the global-route view reads +47.17)
   * - ``u_lane1.in_d[25]`` to ``u_lane0.u_desc.g_entry[28].entry_q[12]/SI``
     - hold
     - +4.49
     - -4.16
     - +4.49
     - +4.49
     - +4.49
     - no wires
   * - ``lane2_valid`` to ``u_lane2.in_v/D``
     - hold
     - +9.78
     - -10.55
     - +1.37
     - +4.23
     - +9.78
     - no wires, reference register at FF 5.55 ps off (8.41 ps at two
       corners)
   * - ``u_strm_egress.out_data_q[145]`` to ``strm_eop``
     - output hold
     - +46.40
     - +45.67
     - +54.81
     - +51.95
     - +46.40
     - no wires, reference register
   * - ``u_regs.status_link.copy_q[237]`` to ``copy_q[490]/SI``
     - hold
     - +9.27
     - +10.10
     - +9.27
     - +9.27
     - +9.27
     - no wires
   * - ``haddr[6]`` to ``u_regs.slave.wait_q/D``
     - hold
     - +23.14
     - +1.52
     - +27.21
     - +27.21
     - +23.14
     - no wires, hclk reference register 4.07 ps off

Failing setup endpoints
-----------------------

Read with sign-off's SS SPEF and ``constraints/func.sdc``, pass-1 fails setup
at 46 endpoints by -230.4 ps in all, as sign-off counted. They fall into three
groups.

.. list-table::
   :header-rows: 1
   :widths: 20 30 6 14 10 40

   * - Start point
     - End points
     - Count
     - Slack (ps)
     - TNS (ps)
     - Cause
   * - ``aud1_ready``
     - ``u_aud1_egress.skid_data_q[17]`` to ``[58]`` (all but 33 and 42)
     - 40
     - -12.06 to -0.15
     - -228.2
     - port buffer and long wire, then logic depth
   * - ``aud1_ready``
     - ``u_aud1_egress.out_data_q[49]``, ``[52]``, ``[58]``, ``[62]``
     - 4
     - -0.54 to -0.11
     - -1.3
     - as above, through the output register's load logic
   * - ``u_mbist_pipe_jitter.active_q``
     - ``u_jitter_mem_s3_a.u_regs.wdata_q[109]``, ``[104]``
     - 2
     - -0.83, -0.01
     - -0.8
     - weak drivers on a long broadcast route

Every failing endpoint with its slack in ps, worst first (``skid`` and
``out`` registers of ``u_aud1_egress``, ``s3_a`` for
``u_jitter_mem_s3_a.u_regs``)::

    skid_data_q[51] -12.06   skid_data_q[54] -11.76   skid_data_q[52] -11.67
    skid_data_q[53] -10.87   skid_data_q[49] -10.67   skid_data_q[47] -10.44
    skid_data_q[26] -10.41   skid_data_q[48] -10.40   skid_data_q[50] -10.16
    skid_data_q[56] -9.17    skid_data_q[19] -7.71    skid_data_q[20] -7.37
    skid_data_q[55] -7.35    skid_data_q[24] -7.29    skid_data_q[18] -7.11
    skid_data_q[22] -6.99    skid_data_q[57] -6.91    skid_data_q[17] -6.61
    skid_data_q[23] -6.53    skid_data_q[25] -6.33    skid_data_q[21] -5.37
    skid_data_q[32] -3.80    skid_data_q[30] -3.75    skid_data_q[35] -3.62
    skid_data_q[31] -3.51    skid_data_q[28] -3.49    skid_data_q[36] -3.34
    skid_data_q[34] -3.23    skid_data_q[46] -2.98    skid_data_q[29] -2.83
    skid_data_q[38] -2.78    skid_data_q[27] -2.70    skid_data_q[44] -2.57
    skid_data_q[45] -2.14    skid_data_q[43] -2.04    skid_data_q[40] -1.20
    s3_a wdata_q[109] -0.83  out_data_q[49] -0.54     skid_data_q[37] -0.47
    out_data_q[52] -0.39     out_data_q[58] -0.28     skid_data_q[39] -0.26
    skid_data_q[41] -0.22    skid_data_q[58] -0.15    out_data_q[62] -0.11
    s3_a wdata_q[104] -0.01

The aud1_ready port buffer (``input16354``, ``BUFx2_ASAP7_75t_SL``) stands at
the pin, x = 2.3 um, and the skid buffer's load logic at x = 73 um. The
buffer drives 19.5 fF, which gives 87 ps of slew at its output and 108 ps at
the ``OR4x1``, 23.7 ps of wire and 54.6 ps in the ``OR4x1``::

     3   19.51   87.01   38.88  892.25 v input16354/Y (BUFx2_ASAP7_75t_SL)
                107.86   23.74  915.99 v _113832_/C (OR4x1_ASAP7_75t_L)
     1    0.61   19.48   54.59  970.58 v _113832_/Y (OR4x1_ASAP7_75t_L)

Behind it, the load enable reaches every skid bit through three buffer
levels (a ``BUFx2`` with 6 loads, a ``BUFx2`` with 10, then a ``BUFx3`` or
``BUFx2`` with 10) and a ``NAND2`` and ``OA21`` per bit, 297 ps from the port
in all. The budget is tight as well. The input counts from the reference
register's late arrival (451.9 ps), the capture flop is timed early
(386.6 ps), and the port budget gets no reconvergence credit on the shared
trunk, so 65 ps of the period go to clock skew and derate.

The two BIST endpoints start at ``u_mbist_pipe_jitter.active_q``, an
``SDFHx1`` that drives eight loads (11.0 fF, 120 ps clock to output). The
route to the s3 collars runs through an ``AOI21x1`` that drives 9.3 fF at
152 ps of slew and three wire buffers (``wire1504`` to ``wire1506``), 711 ps
from the clock pin to the D pin over ten cells.

Fixes
-----

``flow/parasitics.tcl`` now writes the extraction to a SPEF in the build
folder and reads it back, which puts the wires in the timer, then deletes the
file. It stops if a signal cut layer (V1 to V6) has no resistance, that is,
if the session left out ``set_parasitics``, and it stops if any driver with
loads is left without extracted wires. On pass-1's final database it reports::

    parasitics: 2072 unannotated drivers, 2072 of them without loads; 0 partially annotated
    report: 6_final func slow (extracted wires): setup WNS -11.3 ps, TNS -199.5 ps, 38 failing; hold WNS 15.6 ps, TNS 0.0 ps, 0 failing
    report: 6_final func fast (extracted wires): setup WNS 157.0 ps, TNS 0.0 ps, 0 failing; hold WNS -0.2 ps, TNS -0.2 ps, 1 failing

The 2,072 drivers without loads are 8 unused AHB inputs and the outputs of
the tree builder's dummy loads (``clkload*``). The last 0.79 ps of setup at
SS (38 against 46 failing endpoints) and 5.1 ps at FF are the reference
register, which ``report.tcl`` picks before it calls ``load_parasitics``.

``scripts/clock_report.tcl`` now gets its wires from the fixed
``load_parasitics``. Each pin counts midway between its early and late
arrival, macro clock pins are kept out of the flop groups, and every register
clock pin must carry exactly one clock. The report stops on a database
without a clock tree, where its arrivals would be no insertion delay, and on
a database that does not exist. Its file is now named by mode and corner
(``6_final.func.slow.clock.txt``), because the slow and fast runs wrote the
same file before.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 16

   * - Figure (ps)
     - Sign-off
     - Clock report, pass-1
     - Clock report, fixed
   * - clk_core mean arrival, SS
     - 423.9
     - 302.1
     - 423.9
   * - clk_core spread, SS
     - 82.3 (clock skew)
     - 93.0 (253.0 to 346.1)
     - 82.3 (377.3 to 459.6)
   * - hclk mean arrival, SS
     - 216.2
     - 180.5
     - 216.2
   * - clk_core mean arrival, FF
     - 259.4
     - 177.7
     - 259.4
   * - hclk mean arrival, FF
     - 124.8
     - 103.0
     - 124.8
   * - clk_core register clock pins
     - 21,379 (sinks)
     - 21,397
     - 21,379

On the clock-tree database the report gives a clk_core mean of 457.8 ps at
SS on the placement estimate, 33.9 ps above the extracted arrival of the
final database, whose netlist differs as well.

The checks were seen to fail on bad input. The clock report on the placed
database, and on a database that does not exist::

    clock_report: 10350 clock pins hang on a clock port's net, so build/corr/3_3_place.odb has no clock tree
    clock_report: build/corr/no_such.odb not found

The extraction, in a scratch session that set V3's resistance to 0, and an
extraction left in the database without the SPEF, as in pass-1::

    Error: guard_demo.tcl, 17 parasitics: cut layer V3 has no resistance, run set_parasitics first
    Error: guard_demo.tcl, 17 parasitics: 107776 drivers with loads lack extracted wires, first _079493_/Y

Each of these runs ended with exit code 1.

Stage views and margins
-----------------------

Each repair stage's view was timed on its own pass-1 database and compared,
endpoint by endpoint, with sign-off's view of the final database. The gap is
the view's slack less sign-off's, so a positive gap is optimism, and it is
taken over the clk_core endpoints that sign-off reads within 50 ps of failing
in setup (1,558) or within 30 ps in hold (15,672). The global-route and
clock-tree views read the SDC again after their parasitics, as the flow
should. The placement estimate on the final netlist read the SDC once,
before the estimate. From global routing to the final database only the
detailed wires change, so that row measures the estimate alone.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 8 8 10 10 8 8

   * - View
     - Database
     - Setup WNS
     - Gap max
     - 99%
     - Mean
     - Hold WNS
     - Gap max
     - 99%
     - Mean
   * - placement estimate, ideal clocks
     - ``3_3_place``
     - -11.20
     - +311.7
     - +102.0
     - +26.4
     - -11.71
     - +79.3
     - +39.0
     - +4.0
   * - placement estimate, built tree
     - ``4_cts``
     - -17.46
     - +123.7
     - +46.0
     - -0.1
     - -14.75
     - +36.8
     - +6.2
     - +0.1
   * - placement estimate, final netlist
     - ``6_final``
     - -6.83
     - +56.6
     - +41.6
     - +0.2
     - -1.21
     - +50.1
     - +5.9
     - +0.1
   * - global-route estimate
     - ``5_1_grt``
     - -14.35
     - +35.4
     - +21.3
     - -12.3
     - +0.64
     - +25.2
     - +5.9
     - +0.5
   * - extracted, pass-1
     - ``6_final``
     - +54.00
     - +371.7
     - +290.7
     - +139.0
     - -26.70
     - +37.9
     - +21.0
     - -1.1
   * - extracted, fixed
     - ``6_final``
     - -11.27
     - +0.8
     - +0.8
     - +0.3
     - -0.24
     - 0.0
     - 0.0
     - 0.0
   * - extracted, fixed, SDC read again
     - ``6_final``
     - -12.06
     - 0.0
     - 0.0
     - 0.0
     - -0.24
     - 0.0
     - 0.0
     - 0.0

Sign-off reads -12.06 ps and -0.24 ps. In the clock-tree view the largest
gaps are the lane and audio input paths, which get their port buffers only at
global routing. In the global-route view, 19 of the 23 endpoints more than
20 ps optimistic start at ``u_mbist_pipe_jitter.active_q``. The estimate
reads that broadcast route light (``wire554/Y`` 8.9 fF estimated, 12.4 fF
extracted), which is 32 ps on the data path of ``wdata_q[20]``. Its hold tail
(up to +25.2 ps) is two ``scan_in`` paths and ``wd_in[97]`` and ``wd_in[102]``
of ``u_jitter_mem_s2_a``, where it reads the collar's data route heavy
(``wdata_q[97]/QN`` 5.3 fF estimated, 3.3 fF extracted).

The margins follow from the view that each repair works on:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Repair
     - Setup (ps)
     - Hold (ps)
     - Derivation
   * - placement (ideal clocks)
     - 0
     - none
     - No margin corrects a view without a tree, whose gap is the clock
       tree itself (99% at +102 ps). Later stages repair again.
   * - clock tree and global route
     - 23
     - 6
     - The 99th percentile of the global-route gap, +23.0 ps over register
       paths (+21.3 ps over all) and +5.9 ps in hold. The tails above them
       (setup up to +35.4 ps, with 23 endpoints above 20 ps and 19 of them
       on the BIST broadcast, and hold up to +25.2 ps, with 13 endpoints
       above 15 ps) are left to the ECO. The clock-tree repair takes the
       same margins, because global routing repairs again on a closer
       view, and most of the clock-tree gap (99% at +46 ps) is ports
       without their buffers.
   * - ECO on extracted wires
     - 1
     - 1
     - The extracted view equals sign-off's once the SDC is read after the
       wires. Without that change the ECO session needs 13 ps on every port
       path (12.9 ps at two corners).

The margins in ``flow/setup.tcl`` (15 ps setup and 15 ps hold after the
clock tree) rest on the two misreadings above. In the global-route view of
pass-1, 2,944 endpoints lie below 15 ps of hold slack and 3 below 6 ps, so
the 15 ps margin pads nearly 3,000 endpoints that a 6 ps margin leaves
alone.

Changes outside these files
---------------------------

These files were not changed here. The first four changes are needed for
the flow's figures to match sign-off's exactly.

* ``flow/report.tcl`` must read ``constraints/$mode.sdc`` again after
  ``load_parasitics``, which removes the last 0.79 ps at SS and 5.1 ps at FF.
* ``flow/eco.tcl`` must read the SPEFs before the SDC, or the SDC again
  after them. Its comment on the 12 ps (aud1_ready at -0.8 ps) describes
  another path and should go, as should the same sentence in the plan's ECO
  section.
* ``flow/cts.tcl`` and ``flow/global_route.tcl`` must read the SDC again after
  each ``estimate_parasitics`` that a repair follows, because ``open_stage``
  and the tree stage read it on pin loads at both corners.
* ``flow/handoff.tcl`` reads the SDC before ``load_parasitics`` in its corner
  and SDC views, so the written SDC would carry a reference register picked
  without wires. Before this fix its Liberty views would have been written
  from a timer without wires.
* ``flow/flow.mk`` pipes the clock report into ``tee`` without
  ``pipefail`` (``cts_report``, ``final_report``), so a failing clock report
  does not stop make.
* ``flow/setup.tcl`` should take the margins of the table above, and its
  comment on the 11.3 ps and 10 ps gaps should go.

Repeating the comparison
------------------------

Each view is one session, and the comparison reads two of its lists. For
example, the global-route view against sign-off's at the slow corner::

    SLACK_DB=build/corr/5_1_grt.odb SLACK_CORNER=slow SLACK_SDC_AGAIN=1 SLACK_OUT=build/corr/slacks/grt_SS.tsv \
        FLOW_BUILD=build/corr FLOW_THREADS=1 openroad -no_init -threads 1 -exit scripts/endpoint_slacks.tcl
    SLACK_DB=build/corr/6_final.odb SLACK_CORNER=slow SLACK_SPEF=build/signoff/dptun_rx/parasitics/SS.spef \
        SLACK_OUT=build/corr/slacks/signoff_SS.tsv FLOW_BUILD=build/corr FLOW_THREADS=1 \
        openroad -no_init -threads 1 -exit scripts/endpoint_slacks.tcl
    python3 scripts/slack_gap.py build/corr/slacks/grt_SS.tsv build/corr/slacks/signoff_SS.tsv --side max --window 50

``SLACK_WIRES=placement`` forces the placement estimate on any database. A
session takes 4 to 6 minutes on one thread, most of it extraction or reading
the SPEF.

Not run or not checked
----------------------

The TT corner was not timed, because the flow loads only the slow and fast
corners. Sign-off's clock mean at TT (318 ps) was not compared. The bist and
shift modes were not compared endpoint by endpoint. The stage scripts were not
rerun with the fixed extraction or with the SDC read again, so their own
repair sessions (both corners, flow SDC) were not measured beyond the ECO
session. The margins were not tried in a new pass. Every timing figure rests
on the macros' typical-only Liberty, so the slacks are estimates.
