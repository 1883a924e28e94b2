Bench, coverage and mutants on the complete RTL
===============================================

Run: ``signoff run signoff/dptun_rx.toml --only lock,design,bench,coverage,mutants``
on commit 266e8c7 (REORDER_DEPTH 8), 6 cores.

First result
------------

The bench and coverage passed. The mutant check stopped before drawing a
mutant, because the bench failed on the RTL as the check's Yosys reads it::

    ERROR mutants      0 of 1 items passed, 110 s
        error run: with no mutant on, run test=workload of dptun_rx_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR @2755: phase
        latency probes video 0 (lane 0 seq 107 stream 0 length 64 uid 1): word 0
        byte 4 is 00, d4 expected

Cause. Lane word 1 of every memory word was lost in ``lane_ingress``'s gather
buffer. The buffer was written with a variable-index part-select
(``gbuf[32*slot +: 32] <= in_d``). Yosys writes such an assignment as a shift
with a negative part-select base, and Verilator reads a negative base as
zero. A four-line module showed it: the written copy kept only slot 0, the
original every slot. Reads with a variable index were unaffected.

Fix (commit 4d84e5c). The two assignments of that form in the RTL (the gather
buffer and the SDP egress id queue) are decoded per slot. The logic is the
same; the unit benches and all twelve bench runs still pass.

Second result
-------------

On commit 4d84e5c::

    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 106 s
    FAIL  mutants      1 of 2 items passed, 518 s
        fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The control-logic draw passed. The eight survivors of the draw over all
modules are listed below with what each needs.

=== ====================================================== ==============================================
No. Mutant                                                 What it needs
=== ====================================================== ==============================================
0   ``reg_slice`` out_load without ``~out_valid_q``,       Only the timing of one beat changes under
    audio slice 1 of stream 0                              egress back-pressure
5   Jitter read address bit 7 stuck at 0, stream 1 B       Buffer pointers that pass 255 on every stream
7   Descriptor ring entry 24 of lane 2 loses its err bit   Truncated packets on every ring entry
12  Loop filter accumulator bit 7 stuck at 1               A bit-exact check of the frequency word
15  Test pin of one clock gate stuck at 0                  Held at 0 in functional mode ([[inserted]])
18  NCO phase bit 15 of stream 3 inverted                  Moves one carry by a fraction of a cycle
25  ``reset_sync`` test-mode branch inverted               A directed test with test_mode = 1
29  strip_align SDP skid free flag inverted                Repeated SDP write-queue stalls
=== ====================================================== ==============================================

The bench is being extended for these; until the check passes it stands in
``signoff/pending``.

Third result
------------

The bench gained directed phases for the survivors: truncated SDP fragments
on every descriptor ring entry of every lane, repeated SDP write-queue
stalls behind a held video packet, a BIST pass-length window and a test-mode
excursion, jitter buffer pointers that pass 255 on every stream with exact
underflow and overflow counts and an exact check of the measured frequency
word, and an exact check of the first tracking update of the loop on all
four streams. Run ``signoff run signoff/dptun_rx.toml --only bench,mutants``
(4 cores) on that bench::

    PASS  bench        16 of 16 items passed
    mutants: 27 of 30 caught over all modules (at least 26), 19 of 20 in control logic (at least 14)

All twelve runs take 8.75 s together. Three survivors remain in the draw
over all modules: the audio slice's load enable (only the timing of the
first beat of a frame paced during a port stall changes, and the
specification gives no audio egress latency), a clock gate's test pin held
at 0 (visible only in test mode), and one NCO phase bit (moves one carry by a
fraction of a cycle). In the control draw, the image clock-gate enable
survives: an image lands about three cycles early, which the specification
does not bound. The mutant row is removed from ``signoff/pending``.
