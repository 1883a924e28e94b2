Release 1.1 ECO: AHB ERROR response
===================================

The ECO gives the AHB slave its ERROR response (interface specification,
Error response) on the signed-off 1.0.1 layout. ``make eco-final`` applies
``eco/ahb_error/rtl.patch`` to a copy of the RTL, synthesizes the copy with
the flow's own ``flow/synth.tcl``, and runs ``eco/ahb_error/eco.tcl`` on the
1.0.1 final database. The script copies the fan-in cones of the two changed
registers (``hreadyout_q`` and the new ``hresp_q``) and of the port ``hresp``
from the new netlist, removes the logic left without loads, stitches the new
flop into its scan chain, repairs only the new nets, places the new cells in
free sites with every 1.0 cell locked, reroutes incrementally and fills.
``flow/final.tcl`` and ``flow/stream.sh`` then write the final database,
netlist and GDS, as for 1.0.

Run E
-----

Run E is ``make eco-final`` at commit 8ff7b25, 8 threads, in a checkout
whose ``build/flow`` held run A's 1.0.1 databases, which are byte-identical
to those of run R, the release run of 1.0.1 (``repeat.rst``). Stage times
(s): synthesis of the patched RTL 87, extraction of the 1.0.1 wires 41, ECO
1,222 (detailed routing most of it), final 105, GDS 14.

From the ECO log::

    eco: new register u_regs.slave.hresp_q$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) on clock net clknet_3_4__leaf_hclk_regs
    eco: 37 cone cells copied
    eco: u_regs.slave.hreadyout_q$_SDFF_PN1_/D moved from _032054_ to eco_ahb_error__032050_
    eco: port hresp moved from net393 to eco_ahb_error_hresp
    eco: removed _142731__394 (TIELOx1_ASAP7_75t_L)
    eco: u_regs.slave.hresp_q$_SDFF_PN0_ stitched into chain 15 after u_regs.slave.hrdata_q\[27\]$_SDFFE_PN0P_ (10.4 um away), before u_regs.slave.hrdata_q\[21\]$_SDFFE_PN0P_
    eco: 38 cells added, 1 removed, 0 moved or resized
    eco: 67 nets to route again
    eco: 173 more nets touch a pin on a gcell line or in two gcells
    eco: 0 violations after detailed route

The old next-state net of ``hreadyout_q`` still drives the wait-state logic,
so the tie cell on ``hresp`` was the only cell left dead. The new cells are
one scan flop and 37 cells of the cone, among them the cone's own copy of
the read-after-write compare. No hold buffer was needed: the new logic joins
each input port behind the hold and input buffers that the 1.0 logic reads.
The 173 more nets were rerouted because a kept wire that ends over one of
its own pins on a gcell line stops detailed routing with DRT-1231, as in the
1.0 ECO round. Chain 15 grew from 1,407 to 1,408 flops.

.. image:: eco_ahb_error.png

The picture (``make eco-crop``) shows the north edge of the core from x =
124 to 180 um. New cells are red, the new flop orange, the removed tie cell
is outlined in blue and the ``hresp`` pin is green. The new cells lie in the
top rows beside the AHB input pins, where the old decode sits.

Timing before and after
-----------------------

The flow's final reports (extracted wires, the flow's SDC), 1.0.1 against
run E, worst slack in ps:

========== ====== ============== ============== ============= =============
Mode       Corner Setup, 1.0.1   Setup, 1.1     Hold, 1.0.1   Hold, 1.1
========== ====== ============== ============== ============= =============
func       SS     +16.1          +17.9          +16.5         +16.5
func       FF     +168.3         +168.3         +5.1          +5.1
bist       SS     +16.1          +17.9          +16.5         +16.5
bist       FF     +168.3         +168.3         +5.1          +5.1
shift      SS     +4,517.1       +4,518.7       +28.7         +28.6
shift      FF     +4,697.1       +4,698.8       +8.8          +8.5
========== ====== ============== ============== ============= =============

The clk_core worst paths are not on the change. The rerouted nets moved the
worst setup path by 1.8 ps. The changed paths, from the sign-off's
parasitics and the func SDC, in ps:

=============================== =============== ============= =============== =============
Endpoint                        Setup SS, 1.0.1 Setup SS, 1.1 Hold FF, 1.0.1  Hold FF, 1.1
=============================== =============== ============= =============== =============
``hreadyout_q``/D               +1,046.2        +1,017.6      +65.5           +52.5
``hresp_q``/D                   none            +1,003.4      none            +49.8
``hreadyout`` (output)          +1,300.2        +1,279.1      +45.0           +54.0
``hresp`` (output)              constant        +1,263.8      constant        +60.5
=============================== =============== ============= =============== =============

``hresp_q`` hangs on the clock leaf of ``hreadyout_q``. Its clock arrives at
228.5 ps at SS against the hclk mean of 215.8 ps at the port registers
(clock report, run E), within the 125 ps allowed.

Sign-off
--------

The whole sign-off of run E's database, with ``--record``, wrote the
configuration's rows of ``runs/signoff.csv``::

    SIGNOFF PASS dptun_rx_ahb_error: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A second whole run, without ``--record``, compared them::

    PASS  frozen       7 of 7 items passed
    PASS  goals        14 of 14 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dptun_rx_ahb_error: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change to ports, pins, pin order, outline,
placement or clock tree beyond the two listed exceptions, and gave 38 cells
added, 1 removed, 0 resized, 0 moved and 144 nets rerouted. Equivalence
proved all 22,509 registers, 522 outputs and 2,284 macro inputs against the
resynthesized patched RTL. The mutants were drawn in ``ahb_slave`` (37),
``ahb_regs`` (7) and the top (6): 28 of 30 and 19 of 20 were caught, and
every one in ``ahb_slave``. The own checks (``scripts/own_checks.sh
build/eco/ahb_error/flow build/eco/ahb_error/src/rtl``) passed 7 of 7.

Repeat on run R
---------------

Run R's own checkout, brought to commit c8b7908 (the ECO inputs of run E in
content), then ran ``make signoff``. It reused run R's 1.0.1 stages, whose
inputs were unchanged, and ran the ECO afresh on run R's final database (run
E2). Its patched synthesis, cone list, ``5_5_eco.odb``, ``6_final.odb``,
``6_final.v``, ``6_final.def`` and scan description equal run E's byte for
byte. The extraction of the 1.0.1 wires differs only in its ``*DATE`` line,
and the GDS only in its dates (byte 18 onward of the header). Run E's
sign-off therefore stands for the ECO on run R's database. In the same make,
the 1.0.1 sign-off passed again (SIGNOFF PASS, 29 passed, record 19 of 19),
its own checks passed 7 of 7, and ``make handoff-1.0`` and ``make handoff``
wrote both sets of views. The make was stopped at the end of the session
while the ECO's sign-off in it was still running, so that sign-off is not a
result.

The first run
-------------

The first ECO run, at commit 42c341d, routed clean, but its sign-off failed
two checks::

    FAIL  grid         6 of 7 items passed
            fail pins: 262320 supply pins are on no net of their kind (global_connect ties cells that were added late): hold18070/VDD, hold18070/VSS, FILLER_1015_3139/VDD, ...
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: haddr[2], haddr[6], haddr[7]

The script held every 1.0 net with dont_touch during the repair, VDD and VSS
among them, so ``global_connect`` left the new cells and every refilled
filler off the supplies. The flags are now set on signal nets alone and
cleared after the repair. Those three ports feed a hold buffer first, and
the script took a port's logic net to be the port net unless a single
buffer followed it, so the new decode hung on the port itself. It now
follows hold and input buffers to the net that the 1.0 logic reads. Two
hold buffers that the first run needed on that path were then not needed.

Release run
-----------

Run S, the clean ``make signoff`` of commit 7af7073 (``release.rst``,
Release 1.1), rebuilt 1.0.1 and this ECO from an empty build folder. Its
1.1 synthesized netlist, cone list, final netlist, final DEF and scan
description equal run E's byte for byte; the ECO and final databases
differ only in their encoding (``scripts/db_compare.sh``: same DEF and
route guides), and the extraction only in its date line
(``repeat.rst``). The ECO log repeats run E's: 38 cells added, 1 removed, 0
moved, 67 nets and 173 more rerouted, 0 violations after detailed route.
The ECO sign-off of run S gave SIGNOFF PASS with 30 checks passed, record 19
of 19, and equals run E's in 114 of 117 figures; the mutant draw, with the
BIST phases of 9067f99, caught 30 of 30 and 20 of 20, and the RTL simulation
time differs. Its own checks passed 7 of 7.
