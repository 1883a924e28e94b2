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

Open
----

- The hold into ``u_reorder_mem_l2_lo`` at FF (+4.1 ps against the +5 ps
  margin), and the cause of its 10 ps later clock.
- A whole sign-off with the corrected configuration, ``make gate-arrivals``,
  and the per-pin toggle check (``gate_activity.py``, seen to fail on run
  E's ungated activity) on a release run.
- The clean ``make signoff`` of all three configurations.
