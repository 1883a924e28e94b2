Runs
====

One row for each run that decided something. Timing is setup at the slow
corner in the func mode with the flow's placement parasitics, OCV and
uncertainty, unless the row says otherwise. Figures from the macros'
typical-only timing view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 10 10 8 8 6 10 28

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-d16
     - e869a4e
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,499
     - ``sizing.rst``: 80,911 logic cells at REORDER_DEPTH 16
   * - synth-d8
     - 0962c4a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,220
     - ``sizing.rst``: 79,649 logic cells; depth set to 8
   * - bench-1
     - 266e8c7
     - RTL checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_mutants.rst``: bench and coverage pass; mutants blocked by a
       Yosys and Verilator part-select fault
   * - bench-2
     - 4d84e5c
     - RTL checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_mutants.rst``: mutants 22 of 30 over all modules
   * - bench-3
     - 5d38f8a
     - RTL checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_mutants.rst``: mutants 27 of 30 and 19 of 20
   * - place-1
     - 266e8c7
     - global placement (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place.rst``: timing-driven global placement too slow
   * - place-2
     - 266e8c7
     - repair (stopped)
     - -418
     - -364
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place.rst``: one unfixable scan-port path held repair
   * - place-3
     - 266e8c7
     - repair_design
     - -664
     - -469
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place.rst``: synthesis merged the BIST collars' registers
   * - place-4
     - 74b105a
     - detailed placement
     - -11.2
     - -0.10
     - -10.2 (before the tree)
     - n/a
     - n/a
     - 12,220 (synthesis)
     - ``place.rst``: BIST registers kept, reset trees rebuilt
   * - pass-1
     - 95d2d24
     - sign-off (sign-off's parasitics)
     - -12.1
     - -0.23
     - -0.24 (FF)
     - 0
     - 0 judged; 3 routing markers
     - 16,830
     - ``pass1.rst``: first full pass to GDS and sign-off; routing, slack,
       clocks and electrical fail
   * - eco-1
     - fd36eaa
     - ECO detailed route (stopped)
     - +11.6 (flow)
     - n/a
     - +9.8 (flow)
     - n/a
     - n/a
     - n/a
     - ``pass1.rst``: repairs done, detailed route stopped on DRT-1231 at a
       scan-enable pin, twice
   * - cts-try
     - 585ff7d
     - clock tree on pass-1's placement (no repair)
     - -192.5
     - -13.7
     - -86.6 (FF, before repair)
     - n/a
     - n/a
     - n/a
     - ``cts_try.rst``: own macro clock buffers take the clk_core spread from
       116 to 88 ps; clustering and level balancing change nothing
   * - corr-1
     - a6838e9
     - timing views of pass-1 against sign-off
     - -12.06 (own, sign-off's SPEF)
     - -0.23
     - -0.24 (FF)
     - n/a
     - n/a
     - n/a
     - ``correlation.rst``: extracted wires never reached the flow's timer;
       fixed, the flow's view equals sign-off's
   * - pass-2
     - eb38b4a
     - sign-off groups on the routed database, before the ECO stage
     - -20.8
     - -0.02
     - +2.9 (FF)
     - 0
     - 0 routing markers
     - 16,781
     - ``pass2.rst``: routing, hold and clock slew closed; one setup
       endpoint and two slews left for the ECO stage; the whole sign-off
       fails only on VSS drop (3.17%)
   * - pass-2 ECO
     - ea74db1
     - ECO stage, final, GDS; sign-off slack and electrical
     - +3.0
     - 0
     - +3.1 (FF)
     - n/a
     - 0 router markers (not judged)
     - n/a
     - ``pass2.rst``: second attempt routes clean; slack and electrical pass
       in every mode and corner
   * - ir-try
     - f99dcd5
     - flow's own VSS analysis on pass-2's final database, buffers moved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``ir_try.rst``: macro clock buffers on the channel's ground strap take
       the worst VSS node from 16.9 to 12.7 mV (estimate, relative only)
   * - release
     - 260a5a0
     - ``make signoff`` from a clean checkout: every stage, ECO, GDS,
       hand-off, whole sign-off twice (the second with ``--record``)
     - +8.0 (sign-off, SS)
     - 0
     - +2.3 ps (FF)
     - 0
     - 0
     - 16,860
     - ``release.rst``: first sign-off FAIL on ``record`` alone (figures moved
       from pass-2's); ``--record`` run SIGNOFF PASS; IR VDD 2.36%, VSS 2.58%
       (estimate); own checks pass
   * - rerun-1, rerun-2
     - b6a94e0
     - ``make signoff`` from clean checkouts, 8 and 12 threads, side by side
     - -0.4, -2.3 (sign-off, SS)
     - -0.0007, -0.0023 (2 and 3 endpoints)
     - +4.4, +3.6 (FF)
     - 0
     - 0
     - n/a
     - ``repeat.rst``: SIGNOFF FAIL on slack alone, path
       ``u_lane1.st[0]`` to ``u_lane1.pad_a_end[3]`` with every cell SLVT;
       the runs parted at the clock tree stage; own checks not run
   * - repeat-cts
     - 224e3bc
     - clock tree stage twice from one ``3_3_place.odb``, 8 threads each,
       before and after the fix
     - -136.5 after the tree
     - -38.9 after the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - ``repeat.rst``: before the fix 9 of 18 macro clock leaves differed;
       after it the two ``4_cts.odb`` are byte-identical
   * - repeat-grt
     - 224e3bc
     - global route stage twice from one ``4_cts.odb``, 8 threads, with and
       without address randomization
     - -9.4
     - -0.105
     - n/a
     - 0
     - n/a
     - n/a
     - ``repeat.rst``: same DEF and route guides within each pair; the
       pairs differ from each other
   * - cts-plan
     - 224e3bc
     - clock tree stage without latency balancing, gates moved up the tree
     - -185.2 and -117.7 after the tree
     - -123.4 and -76.5 after the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - ``cts_plan.rst``: worse than the balanced tree, not adopted
   * - place-lane
     - 6eed8cd
     - ``make place`` with the lane pad-region change, 6 threads
     - +0.4
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - 333 SLVT cells against 1,614 (b6a94e0); the 50 worst endpoints named
       the audio filter and NCO cones (17 of 26 cells SLVT)
   * - run A, run B
     - cf70e42
     - ``make signoff`` from two clean checkouts side by side, 8 threads;
       B stopped after its GDS
     - +16.1 (sign-off, SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 16,726
     - ``repeat.rst``, ``release.rst``: identical files at every stage;
       ``--record`` sign-off of A SIGNOFF PASS, 28 passed; SLVT 2.86%
   * - run R
     - b832bcc
     - ``make signoff`` from a clean checkout, 8 threads (release run of
       1.0.1)
     - +16.1 (sign-off, SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 16,726
     - ``release.rst``: SIGNOFF PASS, 29 passed; own checks 7 of 7;
       ``--release`` SIGNOFF PASS; every database equal to run A's
   * - run E
     - 8ff7b25
     - ``make eco-final``, the release 1.1 ECO on run A's 1.0.1 databases
       (equal to run R's), 8 threads
     - +17.9 (sign-off, SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 16,730
     - ``eco_ahb_error.rst``: 38 cells added, 1 removed, 144 nets
       rerouted; ECO sign-off ``--record`` SIGNOFF PASS, 29 passed; own
       checks 7 of 7
   * - run S
     - 7af7073
     - ``make signoff`` from a clean checkout, 8 threads (release run of
       1.1): 1.0.1, the 1.1 ECO, both sign-offs and own checks
     - +16.1 (1.0.1) and +17.9 (1.1), sign-off, SS
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 16,726 and 16,730
     - ``release.rst``, ``repeat.rst``: SIGNOFF PASS 29 and 30, records 19
       of 19, own checks 7 of 7 each; every DEF and netlist equal to runs R
       and E; ``--release`` SIGNOFF PASS on both databases
   * - run G1
     - 3178047
     - ``make gate-final``, the release 1.2 ECO on run E's 1.1 databases,
       8 threads
     - +17.2 (sign-off, SS)
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 16,736
     - ``eco_sram_clock_gate.rst``: 24 gates added, 18 buffers removed,
       165 nets rerouted; power 81.7 mW against 156.3; sign-off FAIL on
       frozen (configuration fixed since), mutants pending
   * - run G2
     - b696413
     - ``make gate-final`` with the hold stage, on run G1's ECO database,
       8 threads
     - +17.2 (sign-off, SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 16,736.5
     - ``eco_sram_clock_gate.rst``: 5 delay cells ahead of
       ``u_reorder_mem_l2_lo``; 29 cells added, 18 removed, 184 nets
       rerouted; three partial sign-offs passed every check but the
       mutants (25 of 30, 12 of 20); 81.67 mW; the record of
       ``runs/signoff.csv`` for 1.2
   * - run T
     - 33d02b4
     - ``make signoff`` from a clean checkout, 8 threads (release run of
       1.2), to the end of the 1.1 ECO build; the rest by hand in the
       order of ``scripts/make_signoff.sh`` (71be949)
     - +16.1 (1.0.1), +17.9 (1.1), +17.2 (1.2), sign-off, SS
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 16,726, 16,730 and 16,736.5
     - ``release.rst``, ``eco_sram_clock_gate.rst``: SIGNOFF PASS 29, 30
       and 30, records 19 of 19, own checks 7 of 7 each, 24 of 24 gated
       pins; 81.67 mW against 156.28; 4 h 52 min
   * - run U
     - b2625d0, bddce87
     - ``make signoff`` twice from an empty build folder, 8 threads
       (release run of 1.3); the 1.3 sign-off by hand
     - +16.1 (1.0.1), +17.9 (1.1), +17.2 (1.2), +15.0 (1.3), sign-off, SS
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 16,726 to 16,736
     - ``release.rst``, ``eco_bist_start.rst``: SIGNOFF PASS 29, 30 and 30,
       records 19 of 19, own checks 7 of 7 each; 1.3 ECO routes killed for
       memory twice; 1.3 sign-off 29 passed, record failed on partial rows;
       4 cells added, 5 removed, 70 nets rerouted
   * - run V
     - d79d5a9
     - ``make signoff`` from an empty build folder, 8 threads, sign-offs
       at 12 jobs (release run of 1.3), unaided
     - +16.1 (1.0.1), +17.9 (1.1), +17.2 (1.2), +15.0 (1.3), sign-off, SS
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 16,726 to 16,736
     - ``release.rst``, ``eco_bist_start.rst``: SIGNOFF PASS 29, 30, 30
       and 30, records 19 of 19 on each, own checks 7 of 7
       each, 24 of 24 gated pins; 6 h 18 min
