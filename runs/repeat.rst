Repeatable flow
===============

Two clean ``make signoff`` runs of release 1.0 (commit b6a94e0) read the same
figures up to ``3_3_place`` and parted at the clock tree stage: "after the
tree" TNS -39,289 against -38,656 ps. Their final setup at the slow corner
was -0.4 and -2.3 ps, against +8.0 ps in the release run. One of the two used
8 threads and the other 12, but the release run and the second run both used
12, so the thread count alone did not explain it.

Cause
-----

The clock tree stage was run twice from one saved ``3_3_place.odb`` at 8
threads, side by side, with the database written after each step. The tree
builder's result was byte-identical in both runs. The databases parted at the
next step, where ``flow/cts.tcl`` gives each macro its own clock buffer. The
buffer is fed from the parent of the leaf that clocks most of the macro's
collar flops. The collar was collected as OpenROAD object handles and sorted
with ``lsort -unique``, which orders them by their addresses, and these
change from run to run. Leaves are at most 12 flops, so several leaves of a
collar tie at 12, and the first one in that order won. The two runs picked
different leaves for 9 of the 18 macros::

    < cts: u_jitter_mem_s0_a.u_macro clocked by ... from clknet_6_49__leaf_clk_core_regs, the parent of clknet_leaf_582_clk_core_regs with 12 of 263 collar flops
    > cts: u_jitter_mem_s0_a.u_macro clocked by ... from clknet_6_26__leaf_clk_core_regs, the parent of clknet_leaf_607_clk_core_regs with 12 of 263 collar flops

``scripts/db_compare.sh`` on the two databases after that step::

    db_compare: NETS: 106246 and 106248 lines, 34 only in the first, 36 only in the second
    db_compare: ... differ

Every later stage started from a different database, so the runs spread.

Fix
---

The collar is now kept as instance names, the leaves are walked in name
order, and a tie goes to the leaf whose buffer stands nearest the macro's
clock pins (commit 224e3bc). Two runs of the fixed stage from the same
``3_3_place.odb`` at 8 threads, side by side, wrote byte-identical databases
after setup repair and at the end of the stage (``4_cts.odb``, 59,855,256
bytes each).

Global route
------------

Two runs of the global route stage from that ``4_cts.odb`` at 8 threads wrote
the same DEF (every cell, location and net) and the same route guides, with
the same timing (WNS -9.4 ps, TNS -105.3 ps). The two ``.odb`` files still
differ by 20 bytes. The first difference is a count of 4,131 against 4,130
followed by a list of object numbers, in the tables where OpenROAD keeps the
slots of deleted objects. Repair inserts and removes buffers while it tries
moves, and the runs left one slot more or less on that list. The design is
the same, so ``db_compare.sh`` compares DEF and route guides, not bytes, once
the files differ.

Two more runs with address randomization turned off (``setarch -R``) agreed
with each other in the same way, but gave a different design from the first
pair (TNS -105.5 ps, about 1,480 cells sized or placed differently). Some tool
step depends on where its objects lie in memory, but with randomization on
both runs chose alike. The flow keeps the default, and the clean runs below
are the test of it.

Two clean runs
--------------

Two clean checkouts of commit cf70e42 ran ``make signoff`` side by side on
one 15-core machine, at the Makefile's defaults (8 threads, 8 jobs): runs A
and B. Every file that a stage writes was compared byte for byte. All of them
are identical, apart from the dates that the GDS header and each structure
carry.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage output
     - A against B
     - Stage time in A (s)
   * - ``1_synth.v``
     - identical
     - 86
   * - ``2_1_floorplan`` to ``2_5_scan.odb``
     - identical, each
     - 97 together
   * - ``3_1_gpl.odb``, ``3_1_scan.odb``, ``scan_chains.txt``
     - identical, each
     - 63 together
   * - ``3_2_repair.odb``, ``3_2_slvt.odb``, ``3_3_place.odb``
     - identical, each
     - 817 together
   * - ``4_cts.odb``
     - identical
     - 516
   * - ``5_1_grt.odb``
     - identical
     - 740
   * - ``5_2_route.odb``, ``5_3_fill.odb``, ``5_3_fill.spef``
     - identical, each
     - 2,059 together
   * - ``5_4_eco.odb``
     - identical
     - 1,257
   * - ``6_final.odb``, ``6_final.v``
     - identical, each
     - 92
   * - ``6_final.gds``
     - 15,586,302 records, 246 differ only in their dates
     - 13

Both runs read the same timing at every report, for example after the tree
(WNS -185.3 ps, TNS -27.6 ns), after global route (+17.9 ps) and in the final
report (setup +16.1 ps at SS, hold +5.1 ps at FF, func mode).

The release run
---------------

Run R, the release run of 1.0.1, was a clean ``make signoff`` of commit
b832bcc at the Makefile's defaults, started first thing in a new session with
``build/`` a link to a new, empty folder. Its stage outputs were compared with
run A's (commit cf70e42, whose stage inputs are equal in content) with
``cmp``. Every database, the synthesized and final netlists, the final DEF
and the scan chain description are byte-identical::

    1_synth.v same            4_cts.odb same          5_4_eco.odb same
    2_1_floorplan.odb same    5_1_grt.odb same        6_final.odb same
    2_5_scan.odb same         5_2_route.odb same      6_final.v same
    3_1_scan.odb same         5_3_fill.odb same       6_final.def same
    3_3_place.odb same                                scan_chains.txt same

The ECO round's extraction ``5_3_fill.spef`` differs only in its ``*DATE``
line. The stage times were within 15% of run A's (detailed route 1,806 s
against 2,010 s). The whole sign-off of run R gave the same figures as run
A's in all 112 but one, the RTL simulation time (4.944 s against 4.948 s).
So a clean run in a new session repeats run A. Both ran on the same machine,
which had not been restarted between the sessions (``uptime``), so this says
nothing of another machine of the same kind.

Release run of 1.1
------------------

Run S, the release run of 1.1, was a clean ``make signoff`` of commit
7af7073 at the Makefile's defaults (8 threads), started first thing in a new
session with ``build/`` a link to a new, empty folder. It rebuilt 1.0.1 and
the 1.1 ECO. Its outputs were compared with run R's (1.0.1) and run E's (the
1.1 ECO) with ``cmp`` and ``scripts/db_compare.sh``:

=============================== ===================================================
Files                           Run S against runs R and E
=============================== ===================================================
1.0.1 synthesized and final     byte-identical
netlists, final DEF, scan
description
1.0.1 databases 2_1 to 3_1      byte-identical
1.0.1 databases 3_2_repair to   differ in 391 to 398 bytes each; ``db_compare.sh``
6_final                         on 3_2_repair and 6_final: same DEF and route
                                guides, the files differ only in their encoding
1.1 synthesized netlist, cone   byte-identical
list, final netlist, final DEF,
scan description
1.1 ECO and final databases     differ in their encoding; ``db_compare.sh`` on
                                6_final: same DEF and route guides
SPEF of the ECO rounds          differ only in the ``*DATE`` line
GDS                             differ from byte 18, the library's date; not
                                compared further
=============================== ===================================================

So the databases part from run R's at the repair stage in their encoding
only: every DEF and netlist written from them is the same, and so is every
sign-off figure but the RTL simulation time (1.0.1: 111 of 112 figures
equal; 1.1: 114 of 117 equal, the other two being the mutant percentages,
which the bench phases of 9067f99 raised). Runs R and E and run S ran on the
same machine without a restart between them.

Thread count
------------

Every OpenROAD stage runs with ``FLOW_THREADS`` threads, 8 unless the make
command line says otherwise, and the sign-off record is made at 8. A run at
another count can give a different database.
