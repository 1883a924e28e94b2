Release 1.2 ECO: clock gates on the macro clock pins
====================================================

The ECO puts one clock gate on each of the 24 macro clock pins of the 1.1
layout, enabled by the wrapper's registered enable (the plan, Release 1.2).
``make gate-final`` applies ``eco/sram_clock_gate/rtl.patch`` after the 1.1
patches to a copy of the RTL, synthesizes it with ``flow/synth.tcl``, lists
the new gates (``gates.py``), sizes and places each gate in a trial on the
1.1 final database (``trial.tcl``, ``select.py``), and runs
``eco/sram_clock_gate/eco.tcl``: the gates go in beside each macro's clock
buffer on the buffer's input net, the 18 buffers go, every 1.1 cell stays
locked, and the changed nets are routed again.

Run G1
------

Run G1 is ``make gate-final`` in the 1.2 checkout at commit 3178047, 8
threads, on run E's 1.1 databases (equal in DEF and netlist to run S's). Stage
times (s): synthesis 78, extraction 38, trial about 480 (three sessions of 2
threads), ECO 1,111, final 108, GDS 12. From the ECO log::

    eco: 24 macro clock gates
    eco: 18 macro clock buffers removed
    eco: 0 slew, load and fanout violations, 0 before the gates
    eco: 24 cells added, 18 removed, 0 moved or resized
    eco: 61 nets to route again
    eco: 157 more nets touch a pin on a gcell line or in two gcells
    eco: 0 violations after detailed route

The trial chose SLVT gates: ICGx5 on all 12 register-file pins, ICGx5p33DC
to ICGx8DC on the jitter and SDP pins.

.. image:: eco_sram_clock_gate_reorder_mem_l1_hi.png

.. image:: eco_sram_clock_gate_jitter_mem_s1_a.png

The crops (``make gate-crop``) show the channel beside
``u_reorder_mem_l1_hi`` at the north edge and the pin edge of
``u_jitter_mem_s1_a``: new gates red, the removed buffer outlined in blue,
macros light blue.

Sign-off of run G1
------------------

``signoff run signoff/dptun_rx_sram_clock_gate.toml --record`` on run G1
(its configuration at 3178047) gave SIGNOFF FAIL, 27 passed. ``frozen``
failed on ``clock_tree``: the 18 macros, whose clock pins now hang on the
gates, were not yet listed as exceptions (they are since 1830b21). The
mutant check stands open on the ``signoff/pending`` row with its ``tool:``
reason: the draw in the changed wrappers and the top caught 25 of 30 and 12
of 20, and the survivors are port-register and gate mutants of the
wrappers that the tool's proof and RAM set-aside analysis did not settle at
this size; the held testbench takes no new phase. Every other check passed,
the goals among them (24 cells added, 18 removed, 0 moved, 165 nets
rerouted). No whole sign-off has run with the corrected configuration.

================================ ============== ==============
Power, TT, workload (estimates)  Run S (1.1)    Run G1 (1.2)
================================ ============== ==============
Total                            156.3 mW       81.7 mW
Macros                           122.1 mW       47.9 mW
Clock network                    14.0 mW        13.6 mW
Sequential                       17.3 mW        17.3 mW
Combinational                    2.9 mW         2.9 mW
Leakage                          2.5 mW         2.5 mW
Static IR drop, VDD and VSS      2.36%, 2.58%   1.13%, 1.19%
================================ ============== ==============

The macro figure includes the specification's fixed 39.0 mW; the Liberty
part fell from 83.1 to 8.9 mW, 74.2 mW, all of it from the kit's view
charging each clock edge of an unselected macro. The 24 gates draw 0.08 mW
(``power/instances.tsv``), and the clock network's own change is -0.4 mW.

================== ============ ============ ============
Worst slack        1.1 (run S)  1.2 (G1)     Own margin
================== ============ ============ ============
Setup, SS          +17.9 ps     +17.2 ps     +10 ps
Hold, FF           +5.1 ps      +4.1 ps      +5 ps
Hold, SS           +16.5 ps     +16.5 ps
================== ============ ============ ============

The slacks are the same in func, bist and shift. The hold at FF misses the
block's own margin by 0.9 ps, on ``u_reorder_mem_l2_lo/waddr_in[2]``: on the
extracted wires both of that macro's clock pins arrive 9 to 11.5 ps later
than in 1.1 at both corners, where the placed trial on estimated wires had
predicted +1.7 ps. The other 22 pins moved within 5 ps but one, the late
arrival of ``u_jitter_mem_s0_a/clk`` at FF (+7.1 ps). These changes come from
``macro_paths.tcl`` on run G1's sign-off SPEFs against the first trial's
base lines on run E's sign-off SPEFs, not from ``make gate-arrivals``, which
has not run.

A trim stage (1830b21) resized the two gates of ``u_reorder_mem_l2_lo`` to
ICGx8DC on the routed wires. Its measure took the early arrival over both
corners and the late one, and so missed the late arrival at FF that the hold
check sees: after it the hold fell to +3.4 ps and the SS setup to +14.9 ps.
The stage was taken out again (c75cec9). Its first run also stopped with
DRT-1231 until it rerouted the nets that touch a pin on a gcell line.

Hold stage and run G2
---------------------

The later clock of ``u_reorder_mem_l2_lo`` comes from the 1.1 tree: its
clock buffer hung on the tap ``clkbuf_6_59__f_clk_core_regs`` at (82.0,
236.2), about 60 um of wire from the pin edge at the macro's north-east
corner, where the neighbour ``u_reorder_mem_l2_hi`` has its tap 16 um away.
On run G1's FF SPEF, in the hold path's late clock, the tap buffer's output
arrives 1.3 ps later than in 1.1 (two gate inputs where one buffer input
was), and the stretch from there to the pin 9.3 ps later: the ICGx5 with
the rerouted tap branch took 51.1 ps where the BUFx16f with 1.1's branch took
39.7 ps. The same gate beside ``u_reorder_mem_l2_hi``, 16 um from its tap,
takes 31.1 ps against its buffer's 25.7 ps.

Since the pin cannot keep its 1.1 arrival with the gate in the buffer's
place, the margin is kept on the data side by a scripted stage on the routed
ECO database (``eco/sram_clock_gate/hold.tcl``, after a session that
extracts the ECO's wires; the plan, Release 1.2, Hold stage). Run G2 is
``make gate-final`` at b696413 in the 1.2 checkout, 8 threads, on run G1's
``5_5_eco.odb``, which the unchanged scripts rebuild byte for byte. Stage
times (s): extraction 37, hold stage 1,063, final 90, GDS 11. From its log::

    hold: 5 macro inputs below 6 ps at the fast corner
    hold: u_reorder_mem_l2_lo.u_macro/waddr_in[2] 4.11 ps, hold_macro_0 (HB1xp67_ASAP7_75t_L) ahead of it, 21.70 ps with pin loads only
    hold: u_reorder_mem_l2_lo.u_macro/wdata_in[22] 4.46 ps, hold_macro_1 (HB1xp67_ASAP7_75t_L) ahead of it, 19.73 ps with pin loads only
    hold: u_reorder_mem_l2_lo.u_macro/wdata_in[18] 4.80 ps, hold_macro_2 (HB1xp67_ASAP7_75t_L) ahead of it, 19.62 ps with pin loads only
    hold: u_reorder_mem_l2_lo.u_macro/wdata_in[21] 5.31 ps, hold_macro_3 (HB1xp67_ASAP7_75t_L) ahead of it, 19.68 ps with pin loads only
    hold: u_reorder_mem_l2_lo.u_macro/waddr_in[3] 5.32 ps, hold_macro_4 (HB1xp67_ASAP7_75t_L) ahead of it, 23.35 ps with pin loads only
    hold: 5 cells added, 0 removed
    hold: 10 nets to route again, and 154 that touch a pin on a gcell line or in two gcells
    hold: 0 violations after detailed route

The stage's slacks on its own extraction equal the sign-off's on run G1 to
0.01 ps. ``signoff run ... --only frozen,goals,parasitics,slack,equiv`` and
``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``
on run G2 passed every check that they ran (goals could judge only the
frozen figures there): 29 cells added, 18 removed, 0 moved or resized, 184
nets rerouted; setup +17.2 ps at SS and hold +5.1 ps at FF in func, bist and
shift, the hold now on the 1.0 path into
``u_sdp.g_stream[0].u_fifo.g_entry[0].unit_q[64]``, as in 1.0.1 and 1.1;
power 81.67 mW, macros 47.89 mW; wire length 696,515 um. Its figures are the
1.2 rows of ``runs/signoff.csv``. The remaining checks but the mutants
(``--only lock,design,coverage,gatesim,rtl,structure,crossings,macros,grid,antenna,ir,drc,lvs,corners,clocks,electrical,sdc``,
run beside the first stages of a release run that was later cut off) passed 16, antenna not applicable: 0 DRC
violations, IR drop at most 1.19%, clock slew 33.8 ps. ``gate_activity.py``
on its activity: 24 of 24 gated pins toggle as their enables. So every check
of run G2 passed but the mutants, in three partial runs; run T below is the
whole sign-off.

Mutant survivors
----------------

``make gate-survivors`` (``eco/sram_clock_gate/survivors.py``) stands in for
the sign-off's analysis of the survivors, which set none aside. For each
survivor of the draw it changes the wrapper's source the same way, in every
instance of the wrapper, runs the twelve bench runs with an observer of each
macro access that reaches a macro (reads, and writes that change the stored
word) and of each wrapper's outputs, and compares both logs with the
unchanged design's. It fails on a bad input: bit 0 of ``waddr_q`` stuck at 0,
which the bench catches, is reported caught. On run G2's sources and the
draw of a ``--only mutants`` run (the same draw as run G1's)::

    survivors: test_en_lane1_stuck_0 (draw 7, dptun_rx.v): every run passes with the same macro accesses and wrapper outputs: idle only
    survivors: rvalid_q_stuck_1 (draw 14, 94, sram_rf128x64.v): every run passes, but the logs of runs [4] differ: unread
    survivors: gate_en_stuck_1_sp256 (draw 18, sram_sp256x128.v): every run passes with the same macro accesses and wrapper outputs: idle only
    survivors: we_q_stuck_1 (draw 23, 93, 104, sram_rf128x64.v): every run passes, but the logs of runs [4] differ: unread
    survivors: raddr_q_5_hold_stuck_1 (draw 27, sram_rf128x64.v): every run passes with the same macro accesses and wrapper outputs: idle only
    survivors: we_q_reset_1 (draw 92, 109, sram_rf128x64.v): every run passes, but the logs of runs [4] differ: unread
    survivors: raddr_q_load_always (draw 96, sram_rf128x64.v): every run passes with the same macro accesses and wrapper outputs: idle only
    survivors: we_q_next_1 (draw 100, sram_rf128x64.v): every run passes, but the logs of runs [4] differ: unread
    survivors: re_q_no_reset (draw 101, sram_rf128x64.v): every run passes, but the logs of runs [4] differ: unread
    survivors: waddr_q_0_stuck_0 (bad input, sram_rf128x64.v): runs [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11] fail or hang: caught, as it must
    survivors: all: 25 of 27 caught with 3 idle-only survivors set aside, 92.6% (at least 85%): pass
    survivors: control: 12 of 19 caught with 1 idle-only survivors set aside, 63.2% (at least 70%): FAILED

Run 4 is ``test=resets``. At the core reset in mid-traffic (1,904 ns) the
``unread`` survivors add a write of the word in flight to
``u_reorder_mem_l0_*`` and ``u_reorder_mem_l2_*``, a read of
``u_reorder_mem_l1_*``, or a capture of read data at the wrapper's output.
No later access returns a different word: the word of
``u_reorder_mem_l2_*`` is written again at 3,013 ns before any read, that of
``u_reorder_mem_l0_*`` is not accessed again in the run, and no run checks the
wrapper outputs at the reset. So four survivors are of the kind the sign-off sets
aside, and seven are real: the held bench never reads what a wrapper stores
or returns across such a reset. The check is a demonstration over the
bench's runs, not a proof, and it drops the set-aside mutants from the count
where the sign-off would draw new ones. ``signoff/pending`` then carried the two
items: ``mutants:all`` with a ``tool:`` reason, ``mutants:control`` as a miss
of the held bench. Both were answered by the gate checks below.

Gate checks
-----------

The survivors above change what a macro's clock pins see (an edge with the
port's enable low, or an edge inside a core reset), which the held bench
can see only through the data that the macros return. Commit 33d02b4 adds
``eco/sram_clock_gate/gate_check.sv``: a checker bound to each clock pin of
the project's macro models fails the run on an edge with that port's enable
low, or on an edge from the second ``clk_core`` edge after ``rst_core_n``
falls until it rises, outside ``test_mode`` and ``scan_en`` (the plan,
Release 1.2, Gate checks). It runs with the held bench unchanged, as the 1.2
configuration's extra bench (``test=resets``, ``test=workload``,
``test=bist``). The unchanged design passes those three runs, and all
twelve of the held bench's runs with the checkers bound, in a Verilator
build by hand with the sign-off's options (not part of the project).

``make gate-test`` at 33d02b4 (``--only lock,design,bench,coverage,mutants``,
the same draw as run G2's) passed all five checks with no pending row:
mutants 27 of 30 caught (90.0%) and 17 of 20 in control logic (85.0%),
against 25 and 12 before. The checks caught draws 18 (the enable of a
jitter macro's gate stuck at 1), 23, 93 and 104 (``we_q`` stuck at 1),
92 and 109 (``we_q`` reset to 1), all in ``test=workload``, and 101 (the
reset of ``re_q`` lost) in ``test=resets``. By the held bench alone the
figures are 83.3% and 60.0%, and that is what binds at ``signoff run
--release``, where an extra bench does not count; so 1.2 would not pass
``--release`` (Open below).

``make gate-survivors`` on that draw describes the six survivors left, five changes::

    survivors: test_en_lane1_stuck_0 (draw 7, dptun_rx.v): every run passes with the same macro accesses and wrapper outputs: idle only
    survivors: rvalid_q_stuck_1 (draw 14, 94, sram_rf128x64.v): every run passes, but the logs of runs [4] differ: unread
    survivors: raddr_q_5_hold_stuck_1 (draw 27, sram_rf128x64.v): every run passes with the same macro accesses and wrapper outputs: idle only
    survivors: raddr_q_load_always (draw 96, sram_rf128x64.v): every run passes with the same macro accesses and wrapper outputs: idle only
    survivors: we_q_next_1 (draw 100, sram_rf128x64.v): every run passes, but the logs of runs [4] differ: unread

Draw 7 (``test_en`` of ``u_lane1`` stuck at 0) differs only while
``test_en`` is high, when no run makes a macro access; draws
27 and 96 move a read address register between reads; draws 14 and 94
capture read data every cycle, and draw 100 writes the held word on every
edge outside a reset, both of which differ from the unchanged design only
at the core reset in mid-traffic of ``test=resets``. These six stay
survivors.

Release run (run T)
-------------------

Run T (``release.rst``) built the 1.2 ECO from a clean checkout of 33d02b4
on the 1.1 database that it had built itself. The gate stage chose the same
sizes and sites as run G1, and the hold stage added the same five delay
cells at the same places as run G2. ``signoff run`` of 1.2: SIGNOFF PASS, 30
passed; record 19 of 19 against run G2's rows, so every recorded figure
equals run G2's.

================================ ============== ==============
Power, TT, workload (estimates)  1.1 (run T)    1.2 (run T)
================================ ============== ==============
Total                            156.28 mW      81.67 mW
Macros                           122.08 mW      47.89 mW
  8 x fakeram_256x128 (Liberty)  27.93 mW       1.11 mW
  6 x fakeregfile_128x64         41.19 mW       7.24 mW
  4 x fakeram7_128x64            13.97 mW       0.54 mW
Clock network                    14.02 mW       13.60 mW
Sequential                       17.26 mW       17.26 mW
Combinational                    2.92 mW        2.92 mW
Leakage                          2.46 mW        2.47 mW
Static IR drop, VDD              2.36%          1.13%
Static IR drop, VSS              2.58%          1.19%
================================ ============== ==============

The macro lines by kind are the Liberty part, from ``power/instances.tsv``;
the macro figure adds the specification's fixed 39.0 mW. Of the 74.6 mW
saved, 74.2 mW is the macros' Liberty power, all of it from the kit's views
charging each clock edge of an unselected macro, and 0.4 mW is the clock
network's own (the 18 buffers out, the 24 gates in, which draw 0.08 mW).

================== ============ ============ ============
Worst slack        1.1 (run T)  1.2 (run T)  Own margin
================== ============ ============ ============
Setup, SS          +17.9 ps     +17.2 ps     +10 ps
Setup, TT          +115.2 ps    +116.0 ps
Setup, FF          +168.3 ps    +168.2 ps
Hold, SS           +16.5 ps     +16.5 ps
Hold, TT           +12.2 ps     +12.2 ps
Hold, FF           +5.1 ps      +5.1 ps      +5 ps
Setup, shift, SS   +4,515.4 ps  +4,515.6 ps
================== ============ ============ ============

Func and bist give the same figures; shift the same hold. 29 cells added,
18 removed, 0 moved, 184 nets rerouted; wire length 696,515 um; clock slew
33.8 ps; DRC 0 judged markers, LVS 7 of 7; equivalence 6 of 6. The crops of
``make gate-crop`` on run T equal the committed ones byte for byte.

``make gate-arrivals`` on run T stopped with ``arrivals: no max path into
u_jitter_mem_s0_a.u_macro in .../1.2_shift_slow.log``: in shift the
gates' test input is held at 1 by case analysis, and OpenSTA then passes no
edge through an ICG cell, so ``macro_paths.tcl`` finds no timed path into
that macro in shift (the sign-off times those paths, and its slack check
passed in shift). That is a miss of the own script, listed below. From its
func logs, on the two sign-offs' SPEFs, 21 of 24 pins arrive within 5 ps of
1.1; ``u_reorder_mem_l2_lo`` ``rclk`` +10.2/+12.2 ps (SS early/late) and
+9.6/+11.8 ps (FF), ``wclk`` +9.7/+11.5 and +9.0/+11.2 ps, from its 60 um
tap branch and the gate's intrinsic delay (Hold stage above);
``u_jitter_mem_s0_a/clk`` +7.1 ps late at FF. The paths into and out of
those macros keep the block's margins: the worst hold at FF is +5.1 ps,
elsewhere, after the hold stage.

Open
----

- ``signoff run --release`` on the 1.2 configuration: at a release only the
  held bench counts for the mutants, 83.3% of all and 60.0% of control
  mutants caught (bars 85% and 70%). The held bench is fixed by the
  specification's lock and release 1.2 takes no bench patch.
- Six mutant survivors (Gate checks above).
- ``make gate-arrivals`` fails in shift mode (Release run above); the
  func arrivals were read from its logs.
- The clock arrival of three macro clock pins moved more than 5 ps.
