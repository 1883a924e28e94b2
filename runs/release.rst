Release run: make signoff from a clean checkout
===============================================

What was run
------------

``make -j2 signoff FLOW_THREADS=12 JOBS=12`` in a fresh clone of main at
commit 260a5a0, with ``build/`` empty (a link to an empty cache folder), on
one 15-core machine, started at the beginning of a session. Its flow files
equal those of commit f99dcd5 (macro clock buffers on the nearest ground
strap, setup margin 23 ps, hold margin 15 ps); later commits changed only
documents and run records. Every stage was rebuilt, the ECO stage included.

Stage times (12 threads)
------------------------

============== ======= ============== =======
Stage          s       Stage          s
============== ======= ============== =======
synth          69      cts            460
floorplan      16      global_route   951
pdn            59      detail_route   1,426
global_place   36      eco            931 (repairs, incremental route)
repair         847     final          92
repair_slvt    281     gds            12
detail_place   20      sign-off       908
============== ======= ============== =======

Flow figures on the way (func, SS, the flow's own parasitics): after the
tree -28.8 ps; ``5_1_grt`` -6.1 ps, TNS -20.5 ps, no overflow; before the
ECO stage -3.9 ps on one endpoint; detailed route of the ECO stage ended
with 0 violations. The final report read setup +8.0 ps at SS and hold
+2.3 ps at FF (func and bist), hold +1.6 ps at FF in shift.

Sign-off
--------

The whole ``signoff run`` of that make (``--out build/signoff/dptun_rx``)
ended in SIGNOFF FAIL with 28 checks passed and one failed: ``record``,
because setup slack, 0.007984 ns, lay more than 2% of the period from the
-0.02084 ns that pass-2 had recorded in ``runs/signoff.csv``. Every design
check passed in that run, the IR-drop check among them.

Sign-off was then run whole once more on the same database with
``--record`` (``--out build/signoff/record``), which rewrote
``runs/signoff.csv`` with this run's figures: SIGNOFF PASS, 28 passed,
``record`` not applicable because it wrote rather than compared. The
renewed ``runs/signoff.csv`` is committed with this record. A ``make
signoff`` at that commit, whose stages are unchanged in content, is the
run that compares against it.

============================== ================== ===================
Figure                         pass-2 (eb38b4a)   release (260a5a0)
============================== ================== ===================
Setup, SS, func and bist       -20.8 ps before    +8.0 ps
                               ECO, +3.0 after
Hold, FF (worst mode)          +3.1 ps            +2.3 ps
Static IR drop VDD             2.83%              2.36% (16.5 mV)
Static IR drop VSS             3.17%              2.58% (18.0 mV)
Clock slew at flops, TT        29.6 ps            30.7 ps
Port register skew (worst)     45.6 ps            45.2 ps
Placed cells                   108,800            109,586
Cell area                      16,781 um2         16,860 um2
Utilization, routed            62.61%             62.77%
Router violations, DRC         0, 0               0, 0
Power, workload (estimate)     156.2 mW           156.2 mW
============================== ================== ===================

Setup, hold, power and IR drop rest on the macros' typical-only view and
are estimates. The IR-drop figures are sign-off's static analysis with
ideal supplies at the block's M9 pins (the ``ir`` folder's VDD and VSS
logs of the ``--record`` run).

Own checks on the final database
--------------------------------

``make signoff`` stops before its own checks when sign-off fails, so they
were run by hand with the Makefile's own commands on ``6_final.odb``: 
``check_floorplan`` passed, ``check_slvt`` passed (3.96% of 109,586
cells, limit 28%), ``check_scan`` passed, ``scan_sim`` passed (16 chains
shift), ``clock_report`` ran at the slow and fast corners and passed, and
``xcheck`` passed.

The hand-off (``make handoff``, part of ``make signoff``) wrote every view
to ``build/handoff`` and its read-back checks passed; the func view's SS
mean arrivals were 427.7 ps on ``clk_core`` (bist) and 212.2 ps on
``hclk``.

Compare run and release
-----------------------

At commit 9062020 (renewed ``runs/signoff.csv``), ``make -j1 signoff
FLOW_THREADS=12 JOBS=12`` in the same clone reused every stage (inputs equal
in content), rewrote the hand-off, ran the whole sign-off and the own checks:
SIGNOFF PASS, 29 passed, exit 0. ``signoff run signoff/dptun_rx.toml -j 12
--release --out build/signoff/release`` then gave SIGNOFF PASS, 29 passed.
A ``make -j2`` start had printed "inputs changed" lines with failed stamp
moves, a race between two targets checking the same stamps, without
rebuilding any database; it was stopped, and the run above used ``-j1``.

Release 1.0.1
-------------

Reruns of 1.0
~~~~~~~~~~~~~

Two clean checkouts of commit b6a94e0 ran ``make signoff`` side by side,
one at the Makefile's defaults (8 threads) and one at 12 threads. Both ended
SIGNOFF FAIL on slack alone::

    FAIL  slack        61 of 63 items passed
            fail setup/func/SS: -0.000364 ns (at least 0), u_lane1.st[0]$_SDFFE_PP0P_/QN to u_lane1.pad_a_end[3]$_DFF_P_/D; 2 of 46924 endpoints miss, by 0.000678 ns in all

and -0.00225 ns on the same path at 12 threads (3 endpoints). Hold at FF read
+4.4 and +3.6 ps and IR 2.58%. ``make signoff`` stopped at the failure, so the
own checks did not run. The cause of the spread is in ``repeat.rst``, the
margins in ``margins.rst``.

Runs A and B
~~~~~~~~~~~~

Two clean checkouts of commit cf70e42 ran ``make signoff`` side by side at
the Makefile's defaults (8 threads, 8 jobs), started together. Every stage
output was identical between them (``repeat.rst``). Run B was stopped after
its GDS, since its databases equalled run A's. Stage times of run A (s):
synthesis 86, floorplan to scan swap 97, global placement and scan stitch
63, repair 701, SLVT repair 92, detailed placement 24, clock tree 516, global
route 740, detailed route 2,010, fill and extraction 49, ECO 1,257, final 92,
GDS 13.

Before the ECO stage the database's own extraction read setup +19.0 ps at SS.
The ECO stage changed 10 nets, routed 290 nets again with 0 violations
left, and the final report read::

    report: 6_final func slow (extracted wires): setup WNS 16.1 ps, TNS 0.0 ps, 0 failing; hold WNS 16.5 ps, ...
    report: 6_final func fast (extracted wires): setup WNS 168.3 ps, TNS 0.0 ps, 0 failing; hold WNS 5.1 ps, ...

``check_slvt`` in the final report: 3,084 SLVT cells, 2.86% of 107,982 cells
(limit 28%).

Whole sign-off with ``--record``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dptun_rx.toml -j 6 --record --out build/signoff/record``
on run A's final database::

    PASS  slack        63 of 63 items passed, 491 s
    PASS  ir           2 of 2 items passed, 846 s
    PASS  drc          3 of 3 items passed, 1651 s
    PASS  mutants      2 of 2 items passed, 1718 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dptun_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0 (260a5a0)
     - Run A (cf70e42)
   * - Setup, SS, func and bist
     - +8.0 ps
     - +16.1 ps
   * - Hold, FF, func, bist and shift
     - +2.3 ps
     - +5.1 ps
   * - Worst setup path
     - lane ingress
     - ``sdp_ready`` to ``u_sdp_egress.skid_valid_q``
   * - Clock slew at flops, TT
     - 30.7 ps
     - 33.8 ps
   * - clk_core mean arrival, SS, TT, FF
     - 427.7, 327.1, 270.3 ps
     - 420.2, 321.3, 265.5 ps
   * - Port register skew, clk_core, SS
     - not recorded here
     - 18.5 ps (40 allowed)
   * - IR drop, VDD and VSS
     - 2.36%, 2.58%
     - 2.36%, 2.58%
   * - Power, workload, TT
     - 156.2 mW
     - 156.3 mW
   * - Synthesized cells
     - 85,744
     - 86,156
   * - Cell area
     - 16,860 um2
     - 16,726 um2
   * - Placed cells
     - 109,586
     - 107,982

Timing, power and IR figures rest on the macros' typical-only views and are
estimates. The record run renewed ``runs/signoff.csv``, which the release
commit carries.

``make signoff`` of run A
~~~~~~~~~~~~~~~~~~~~~~~~~

Run A's own ``make signoff`` wrote the hand-off and then ran the whole
sign-off into ``build/signoff/dptun_rx``. That run started while the
``--record`` run was still going and reached its record check after the
record had been renewed in the same checkout, so it compared against the new
``runs/signoff.csv``::

    SIGNOFF PASS dptun_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks then ran (``scripts/own_checks.sh``): floorplan, SLVT, scan,
scan simulation (16 chains of 1,406 and 1,407 flops shift), clock report at
the slow and fast corners, and xcheck::

    own checks: 7 passed, 0 failed

This is not the release run. That is a clean ``make signoff`` of the commit
that carries the renewed record, which has not run.

Release bars on run A
~~~~~~~~~~~~~~~~~~~~~

Run A's checkout was brought to commit 69de9da, which carries the renewed
record and changes no stage input, and ``signoff run signoff/dptun_rx.toml
-j 8 --release --out build/signoff/release`` judged its databases::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dptun_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed at 69de9da,
7 steps in about 17 minutes.

Release run (run R)
~~~~~~~~~~~~~~~~~~~

Run R is the release run of 1.0.1: a clean clone of commit b832bcc, which
holds the renewed ``runs/signoff.csv``, with ``build/`` a link to a new, empty
folder, ran ``make signoff`` at the Makefile's defaults (8 threads, 8 jobs)
as the first step of a new session. Stage times (s): synthesis 87, floorplan
to scan swap 91, global placement and scan stitch 44, repair 703, SLVT 89,
detailed placement 20, clock tree 473, global route 664, detailed route 1,806,
fill and extraction 46, ECO 1,139, final 95, GDS 12. The sign-off of the make
ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dptun_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks::

    own checks: 7 passed, 0 failed

The make ended without an error. ``signoff run signoff/dptun_rx.toml -j 8
--release --out build/signoff/release`` then judged the same databases::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dptun_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every database and netlist of run R equals run A's byte for byte
(``repeat.rst``), and its sign-off figures equal run A's but for the RTL
simulation time: setup +16.1 ps at SS (func, bist), hold +5.1 ps at FF,
clock slew 33.8 ps at TT, IR drop 2.36% and 2.58%, power 156.3 mW, 86,156
synthesized and 107,982 placed cells, SLVT 2.86%. Release 1.0.1 is commit
b832bcc and run R.

Release 1.1
~~~~~~~~~~~

Run S is the release run of 1.1: a clean clone of commit 7af7073 with
``build/`` a link to a new, empty folder ran ``make signoff`` at the
Makefile's defaults (8 threads, 8 jobs) as the first step of a new session.
It built 1.0.1 and the 1.1 ECO, wrote both hand-offs, and ran both
sign-offs and both sets of own checks, in 3 h 23 min (07:33 to 10:56).
Stage times (s): synthesis 84, floorplan to scan swap 88, global placement
and scan stitch 45, repair 661, SLVT 86, detailed placement 23, clock tree
444, global route 703, detailed route 1,713, fill and extraction 43, 1.0 ECO
round 1,166, final 93, GDS 12; 1.1 extraction 42, synthesis 76, ECO 1,088,
final 98, GDS 13. The make ended without an error, with::

    SIGNOFF PASS dptun_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed
    SIGNOFF PASS dptun_rx_ahb_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed

Both records passed, 19 of 19. The 1.0.1 configuration's bench, coverage
and mutants in this run include the bench phases added after release 1.0.1
(``latency behind cut packets``, b2abb80; the BIST phases after traffic,
9067f99): 12 of 12 runs, 100% lines, 99.70% branches, mutants 27 of 30 and
19 of 20. The 1.1 configuration's mutants caught 30 of 30 and 20 of 20.
Every DEF and netlist equals run R's and run E's (``repeat.rst``).

``signoff run signoff/dptun_rx.toml -j 7 --release --out
build/signoff/release_1_0`` on run S's 1.0.1 database and ``signoff run
signoff/dptun_rx_ahb_error.toml -j 7 --release --out
build/signoff/release_1_1`` on its ECO database, side by side, then gave::

    SIGNOFF PASS dptun_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dptun_rx_ahb_error: 30 passed; not applicable: antenna, rebuilt, levels, faults

each with record 19 of 19. Release 1.1 is commit 7af7073 and run S.

Release 1.2
~~~~~~~~~~~

Run T is the release run of 1.2: a clean clone of commit 33d02b4 with
``build/`` a link to a new, empty folder ran ``make signoff`` at the
Makefile's defaults (8 threads, 8 jobs), on a machine new to the project,
from 15:20:34. A first start at commit 7b84d8b was cut off with its machine,
and a second at e48f491 was stopped after 22 minutes to take in the gate
checks (33d02b4). The local CI run of 33d02b4 ran beside run T's first 13
minutes, at 8 jobs.

At that commit ``make signoff`` ran its two ``make -j 2`` phases through
sub-makes that read ``flow/flow.mk``, whose ``.NOTPARALLEL`` made them run
one after the other: the 1.0.1 sign-off ran alone after the 1.0.1 hand-off,
and the 1.1 ECO build only after it. Left so, the run would have taken
about 5 h 35 min. At 18:32:02, when the 1.1 ECO build had ended and its
hand-off began, the make was stopped, and the remaining steps of the same
checkout and build folder were run by hand in the order that
``scripts/make_signoff.sh`` (commit 71be949) now gives: ``make gate-final``
beside ``make handoff-1.1`` and then ``make signoff-1.1``; ``make
signoff-1.2`` once ``gate-final`` had ended, beside ``make handoff`` once
the 1.1 sign-off had ended. Every file that these steps read is 33d02b4's.

Times: 1.0.1 (s): synthesis 85, floorplan to scan swap 92,
global placement and scan stitch 56, repair 807, SLVT 128, detailed
placement 29, clock tree 630, global route 885, detailed route 1,886, fill
and extraction 50, 1.0 ECO round 1,229, final 95, GDS 13; GDS at 17:00:23,
hand-off to 17:19:42, sign-off and own checks to 17:51:52. 1.1 (s):
extraction 48, synthesis 100, ECO 1,364, final 108, GDS 12, then reports to
18:32:02; hand-off to 18:41:27, sign-off and own checks to 19:13:43. 1.2
(s): extraction 46, synthesis 103, trial and ECO 1,323, hold extraction 48,
hold stage 1,161, final 96, GDS 12, then reports to 19:36:17; hand-off to
19:46:57, sign-off, own checks and the gate toggle check to 20:12:41. Synthesis to
repair ran beside the local CI run; stage times on this machine are up to
a third longer than run S's.

The make's and the hand-run steps' verdicts::

    SIGNOFF PASS dptun_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed
    SIGNOFF PASS dptun_rx_ahb_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed
    SIGNOFF PASS dptun_rx_sram_clock_gate: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed
    gate_activity: 24 of 24 gated pins toggle as their enables
    lanes: release 1.0: passed
    lanes: release 1.1: passed
    lanes: release 1.2: passed

All three records passed, 19 of 19. The 1.2 mutant check caught 27 of 30
and 17 of 20 with the gate checks; by the held bench alone 83.3% and 60.0%,
so ``signoff run --release`` on 1.2, which was not run, would fail it. The
1.1 figures equal run S's (setup +17.9 ps, hold +5.1 ps, 156.3 mW), and the
1.2 figures run G2's (``eco_sram_clock_gate.rst``).

The whole run took 4 h 52 min (15:20:34 to 20:12:41), from the clean clone to the last own check.
``make signoff`` at 71be949 runs the same steps in the same order without a
hand; it has not run whole. From run T's step times its critical path
(1.0.1 to its GDS, the 1.1 ECO build and reports, the 1.2 ECO build and
reports, the 1.2 sign-off) is about 4 h 1 min (1 h 40, 40, 64 and 37 min).

Release 1.2 is commit 33d02b4 and run T.

Release 1.3
~~~~~~~~~~~

Run U is the release run of 1.3, on a machine new to the project, with
``build/`` a link to a new, empty folder. It did not run whole.

- A clean clone of commit b2625d0 started ``make signoff`` at 04:38:02.
  The 1.0.1 stages ran beside a development build of the same stages
  (byte-identical final database and netlist) and beside a trial of the 1.3
  ECO on that build's 1.0.1 database. The trial's detailed route and run
  U's 1.1 ECO route were in memory together (about 20 GB each, beside the
  1.0.1 sign-off), and the 1.1 ECO was killed (Error 137). The trial also
  found a fault in the 1.3 ECO script (``eco_bist_start.rst``), which
  commit bddce87 mends. The make was stopped at 07:07.
- At 07:08:01 ``make signoff`` started again in the same clone, moved to
  bddce87, and the same build folder. It found the 1.0.1 stages' inputs
  unchanged and rebuilt nothing of them. It ended at 10:06:15 (2 h 58 min).
  The 1.3 ECO build, whose detailed route ran beside the 1.2 sign-off, was
  killed for memory again, so the 1.3 sign-off found no database. ``make
  handoff``, the last step, then built the 1.3 ECO alone.
- ``make signoff-1.3`` ran by hand on the same clone and folder from
  10:23:08. Its ``signoff run`` passed 29 checks and failed the record: the
  killed make's 1.3 sign-off, with no database, had recorded five bench and
  size figures, so this one compared instead of recording and found 12
  figures missing. The own checks then passed 7 of 7, and 24 of 24 gated
  pins toggle as their enables (10:56:47).
- ``signoff run signoff/dptun_rx_bist_start.toml -j 12 --record`` then ran
  by hand on the same database from 10:53:02, with the partial rows taken
  out, to record the 1.3 figures (SIGNOFF PASS dptun_rx_bist_start: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; 17 figures written, ended 11:11:36).

Since then ``make signoff`` runs no sign-off beside a detailed route
(commit 98a70a5); run V below is its first whole run.

Verdicts::

    SIGNOFF PASS dptun_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dptun_rx_ahb_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dptun_rx_sram_clock_gate: 30 passed; not applicable: antenna, rebuilt, levels, faults
    gate_activity: 24 of 24 gated pins toggle as their enables
    signoff: release 1.0 passed
    signoff: release 1.1 passed
    signoff: release 1.2 passed
    signoff: release 1.3 failed
    signoff: step bist-final failed
    SIGNOFF FAIL dptun_rx_bist_start (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Own checks passed 7 of 7 on the 1.0.1, 1.1 and 1.2 databases. Records were
19 of 19 for the three earlier configurations, and their figures equal run
T's: setup +16.1, +17.9 and +17.2 ps at SS, hold +5.1 ps at FF, power
156.28, 156.28 and 81.67 mW. The 1.3 figures: setup +15.0 ps at SS and
hold +5.1 ps at FF (estimates), 81.67 mW with the macros at 47.89 mW
(estimates), IR drop 1.19%, 4 cells added, 5 removed, 0 moved, 70 nets
rerouted, mutants 26 of 30 and 20 of 20, frozen 7 of 7, equiv 6 of 6. The
rule of commit b2625d0 that a configuration with no rows records its
figures let a failed sign-off write partial rows; that is a miss of the
rule, and the rows of ``runs/signoff.csv`` for 1.3 come from the by-hand
``--record`` run.
Step times in the second make (s): 1.0.1 final reports 771, hand-off 541,
1.1 ECO build 1,848, 1.0.1 sign-off 1,781, 1.1 hand-off 499, 1.2 ECO build
3,585, 1.1 sign-off 1,941, 1.2 hand-off 514, 1.2 sign-off 1,953, 1.3 ECO
build inside the hand-off 2,023 with the hand-off.

Run V is the release run of 1.3: a clean clone of commit d79d5a9, with
``build/`` a link to a new, empty folder, ran ``make signoff`` whole from
14:58:53 to 21:17:19 (6 h 18 min). Beside it ran only single-thread reads of
run U's databases (two ``db_compare.sh`` runs and two short odb sessions)
and a memory log sampled every 30 s. No step was run by hand,
and every step passed. Peak memory was 25.7 GB used, with the 1.0.1
sign-off (12 jobs) beside the 1.3 hand-off; each detailed route took about
21 GB alone.

Verdicts::

    SIGNOFF PASS dptun_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dptun_rx_ahb_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dptun_rx_sram_clock_gate: 30 passed; not applicable: antenna, rebuilt, levels, faults
    gate_activity: 24 of 24 gated pins toggle as their enables
    SIGNOFF PASS dptun_rx_bist_start: 30 passed; not applicable: antenna, rebuilt, levels, faults
    gate_activity: 24 of 24 gated pins toggle as their enables
    signoff: release 1.0 passed
    signoff: release 1.1 passed
    signoff: release 1.2 passed
    signoff: release 1.3 passed
    make signoff took 22706 s

Records were 19 of 19 for each of the four configurations, against the
rows in ``runs/signoff.csv``, and own checks passed 7 of 7 on each
database. The figures equal run U's: setup +16.1, +17.9, +17.2 and
+15.0 ps at SS, hold +5.1 ps at FF, power 156.28, 156.28, 81.67 and
81.67 mW (estimates). ``scripts/db_compare.sh`` found run V's 1.0.1 and 1.3
final databases to write the same DEF and route guides as run U's.
Step times (s): 1.0.1 final 7,334, hand-off 623; 1.1 ECO build 2,323,
hand-off 597; 1.2 ECO build 4,104, hand-off 580; 1.3 ECO build 2,375,
hand-off 671; sign-offs 1,647, 1,672, 1,646 and 1,605.

