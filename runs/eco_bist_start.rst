Release 1.3 ECO: BIST start across a core reset
===============================================

A core reset with ``mbist_en`` and ``mbist_start`` held high started a BIST
pass when it ended. In ``mbist_ctrl`` both the pins' synchronizer and the
edge flop ``start_pin_seen_q`` were reset to 0. Two cycles after the release
the synchronizer's output rose from its reset value to the held pin's level
while the edge flop still read 0, and the controller took that as a rising
edge. Release 1.3 takes the reset off the synchronizer and resets the edge
flop to 1 (the plan, Release 1.3). ``make bist-final`` applies
``eco/bist_start/rtl.patch`` to a copy of the 1.2 sources, synthesizes it
with the flow's ``flow/synth.tcl``, and runs ``eco/bist_start/eco.tcl`` on
the 1.2 final database.

Tests before and after
----------------------

The new test of the 1.3 bench patch (``test_bist_reset``, in the bist runs)
and the two new cases of the unit patch were built on a scratch copy of the
1.2 sources and on the 1.3 sources, at commit 2d74551 with the patches that
b2625d0 commits (Verilator 5.046 for the bench, as sign-off builds it;
Icarus for ``mbist_tb``):

============================ =============================================== ==================
Run                          1.2 sources                                     1.3 sources
============================ =============================================== ==================
bench, ``+test=bist``        ERROR @32470: after a core reset with           BENCH PASS
                             mbist_start held high: mbist_done 1
                             mbist_fail 0 2572 cycles into the watch, a
                             pass ran (3 errors)
bench, ``+test=bist_fail``   ERROR @32423: the same, mbist_fail 1 (4         BENCH PASS
                             errors)
``mbist_tb``                 ERROR at 15380500 ps: reset with the start pin  PASS
                             held high started a pass
============================ =============================================== ==================

The later errors of the bench runs follow from the spurious pass: the next
pin-started pass is measured from its end. The same bench shows no pass after a core reset that follows a BIST_CTRL
start, on either source: the toggle and its core end are cleared by the same
resets. ``make bist-test`` at b2625d0 (lock, design, bench, coverage,
mutants of the 1.3 configuration) passed: bench 16 of 16, coverage 3 of 3,
mutants 26 of 30 (86.7%) and 20 of 20 by the design's own bench. Its first
draw, before the bench checked the pass length, caught 25 of 30: a mutant
that shortens the controller's wait after the last read (``drain_q + 1``
with bit 2 stuck at 1) left done four cycles early. The bench now checks
the BIST chapter's length of a pin-started pass, 2,571 cycles, and catches
it. The four survivors are ``test_en`` stuck at 0 at one lane and
``scan_en`` stuck at 0 in ``test_en`` (the top), which change only the clock
gates' test input, and two changes of ``addr_q`` while no pass runs, which
no port sees. ``make bist-unit`` passed all 6 unit benches, and
``scripts/xcheck.sh`` on the 1.3 RTL found no unknown sample.

Trial on the 1.0.1 database
---------------------------

Before the release run, the 1.3 ECO steps ran on the 1.0.1 final database of
a build at 2d74551 (``make build/eco/bist_trial/flow/5_5_eco.odb
BIST_START=build/flow/6_final.odb BIST_DIR=build/eco/bist_trial
FLOW_THREADS=4``); the five flops and their cones are the same there as in
1.2. The first trial stopped in the hold repair::

    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'eco_bist_start__085247_/Y'.

The repair wanted a hold buffer between the new inverter and
``u_mbist.pin_sync.sync[0]``'s D pin, and the flop was held with every
other cell. Commit bddce87 leaves the changed flops free, as the 1.1 ECO
leaves its target registers. The second trial then ran through::

    eco: eco_bist_start__083895_ (AOI21x1_ASAP7_75t_R) is _083553_ (AOI21x1_ASAP7_75t_SL) of the database
    eco: 3 of 11 cone cells copied, the rest found in the database
    eco: removed _125269_ (AND2x2_ASAP7_75t_R)
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 4 cells added, 5 removed, 0 moved or resized
    eco: 10 nets to route again, and 173 that touch a pin on a gcell line or in two gcells
    eco: 0 violations after detailed route
    bist: eco took 2208.48 s

Its final database and reports were not made: a make of them with
``GATE_BUILD`` pointed at the 1.0.1 folder began to build the 1.1 ECO there
and was stopped.

Run U
-----

Run U (``release.rst``) built the 1.3 ECO on its own 1.2 final database at
commit bddce87, 8 threads. The first build, beside the 1.2 sign-off, was
killed for memory during detailed routing; ``make handoff`` built it again
alone. From that ECO log::

    eco: 3 of 11 cone cells copied, the rest found in the database
    eco: u_mbist.start_pin_seen_q$_SDFF_PP0_/D moved from _032656_ to eco_bist_start__032558_
    eco: 5 cells left without loads removed
    after the cone copy: setup WNS 16.8 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 4 cells added, 5 removed, 0 moved or resized
    eco: 10 nets to route again, and 153 that touch a pin on a gcell line or in two gcells
    eco: 0 violations after detailed route
    bist: eco took 1321.03 s

The five flops keep their 1.2 names (``$_SDFF_PP0_``); equivalence matches
them to the resynthesized netlist's and passed 6 of 6. The removed cells are
the five reset gates that the configuration's ``[frozen]`` table lists.

Sign-off figures, 1.2 (run U's 1.2 sign-off, equal to run T's) against 1.3
(``make signoff-1.3`` by hand in run U):

=========================== ================ ================
Figure                      1.2              1.3
=========================== ================ ================
Setup, SS (estimate)        +17.2 ps         +15.0 ps
Hold, FF (estimate)         +5.1 ps          +5.1 ps
Power, workload (estimate)  81.67 mW         81.67 mW
Macros (estimate)           47.89 mW         47.89 mW
Static IR drop              1.19%            1.19%
Cells added / removed       29 / 18          4 / 5
Nets rerouted               184              70
Synthesized cells           86,564           86,580
Mutants                     27/30, 17/20     26/30, 20/20
=========================== ================ ================

The setup slack fell by 2.2 ps, and the data path did not change. In the
slow func report of each sign-off (``timing/func/SS/setup.rpt``) the worst
clk_core path is the same in 1.2 and 1.3: ``sdp_ready`` through
``input573``, ``_117071_``, ``hold7248``, ``_139023_``, ``_139024_`` and
``hold18069`` to ``u_sdp_egress.skid_valid_q$_SDFFE_PP0P_/D``, with the same
cells and each stage's delay equal to 0.1 ps, and the same capture clock
(1.1858 ns). What moved is the input's launch: the input delay counts from
a reference pin, since port budgets count from the mean clock arrival at
the registers (``constraints/common.sdc``, ``at_mean_arrival``): the clk_core
sink whose arrival is nearest to the mean (``reference`` and ``sink`` rows of
``timing/func/SS/sta.tsv``). In 1.2 that
was ``u_audio.held_data[34]$_DFFE_PP_/CLK`` (420.444 ps at the reference
corner) and in 1.3 ``u_merge.g_buf[3].entry_q[81]$_DFF_P_/CLK`` (420.459 ps);
the two differ by 0.02 ps there, but at SS the second's clock arrives at
451.0 ps against the first's 448.7 ps, so the input delay starts 2.3 ps later
and the slack is 2.2 ps less. Which of the two is nearest turned on the
ECO's rerouting; neither sink is in the ECO's cone. The 1.3 sign-off passed every check but the record, which failed
on partial rows that the killed make's sign-off had written
(``release.rst``); the flow's own timing reports of the 1.3 database
(``make bist-reports``) were not made in run U.

Run V
-----

Run V (``release.rst``) was a whole ``make signoff`` from an empty build
folder at commit d79d5a9. Its 1.0.1 and 1.3 final databases write the same
DEF and route guides as run U's (``scripts/db_compare.sh``). The flow's own
timing reports (``make bist-reports``, inside ``make bist-final``) of 1.2
and 1.3, worst slack in ps on the extracted wires:

========== ========= ============== ============== ============== ==============
Mode       Corner    Setup, 1.2     Setup, 1.3     Hold, 1.2      Hold, 1.3
========== ========= ============== ============== ============== ==============
func       slow      +17.2          +15.0          +16.5          +16.5
func       fast      +168.2         +168.2         +5.1           +5.1
bist       slow      +17.2          +15.0          +16.5          +16.5
bist       fast      +168.2         +168.2         +5.1           +5.1
shift      slow      +4,519.2       +4,519.0       +28.9          +28.9
shift      fast      +4,699.1       +4,699.3       +8.5           +8.2
========== ========= ============== ============== ============== ==============

The flow reads the same setup slack at SS as sign-off (+15.0 ps), and no
mode or corner fails; shift hold at FF fell by 0.3 ps.
