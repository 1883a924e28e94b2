Lane ingress and reorder merge
==============================

Each of the three ``lane_ingress`` units takes its lane's words, checks the two
header words of every tunnel packet and writes the payload into the lane's
reorder memory, 128 words of 16 bytes. For every accepted packet it places a
descriptor in its descriptor FIFO. ``reorder_merge`` keeps the next expected
sequence number E, reads the packet numbered E one word per cycle from
whichever lane holds it, and passes the words to ``strip_align``.

Both units run on ``clk_core`` with the synchronous reset ``rst``. The merge
reads cut-through. A word can be read in the cycle after the lane's write
pointer shows it, so a packet can leave the merge while its lane is still
receiving it.

The descriptor is 28 bits wide.

======= ===========================================================
Bits    Field
======= ===========================================================
7:0     sequence number
9:8     type: 0 video, 1 SDP, 2 audio, 3 timestamp
11:10   stream
19:12   length in bytes
26:20   base address in the lane memory
27      err, set when the ingress closes the packet early
======= ===========================================================

The err bit can still change after the descriptor is visible. It is final once
the lane's write pointer has passed the packet's last word, and the merge
samples it when it reads that word.

lane_ingress
------------

Ports
~~~~~

=============== ===== ======= ===================================================
Port            Dir   Width   Use
=============== ===== ======= ===================================================
clk, rst        in    1       core clock, synchronous reset
test_en         in    1       clock gate test enable
in_valid        in    1       lane word valid, registered first
in_sop, in_eop  in    1       packet framing
in_data         in    32      lane word
cfg_open        in    1       reception allowed (image loaded and rx_en)
cfg_hop_id      in    8       expected hop_id
cfg_stream_en   in    4       streams accepted
cfg_gap_limit   in    8       longest valid gap inside a packet
mem_we          out   1       flop, memory write request
mem_waddr       out   7       flop, word address
mem_wdata       out   128     flop, word data, low macro in bits 63:0
wr_ptr          out   8       flop, words written (address and wrap bit)
rd_ptr          in    8       words freed by the merge
head_valid      out   1       flop, descriptor FIFO holds a head
head_desc       out   28      head descriptor, bits 26:0 from flops
next_valid      out   1       flop, descriptor FIFO holds a second entry
next_desc       out   28      second descriptor
head_pop        in    1       merge is done with the head, takes effect at the edge
ev_hdr_err      out   1       event pulses for the lane counters, from flops
ev_drop         out   1
ev_discard      out   1
ev_trunc        out   1
ev_overlen      out   1
=============== ===== ======= ===================================================

Header checks and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane word is registered first. When the registered word carries sop and
``cfg_open`` is high, it is checked as header word 0: the HEC, the hop_id, the
pdf and the reserved bits. Its length is also classified for the four types,
and ``ceil(length/16)`` and ``ceil(length/4)`` are worked out. These results
are registered. The decision is taken in the cycle in which header word 1 is in
the input register. That cycle checks the reserved bits, the stream enable and
the length for the type, and it checks the lane's room for the packet. A
packet is accepted when every check passes and all of the following hold:

- a descriptor is free;
- ``ceil(length/16)`` memory words are free;
- fewer than two pad regions are pending (see below).

Otherwise a packet with good headers is dropped (``ev_drop``) and a packet
with a bad header is counted in ``ev_hdr_err``. Either way the rest of the
packet is skipped up to its eop. A packet that ends or stalls before its
second header word counts as a header error.

The free-word count and the descriptor count are registered from the
pointers of the previous cycle. Because a header takes two words, the next
decision always sees the previous acceptance. A word freed by the merge is
counted one cycle late, which errs on the safe side.

The descriptor is pushed in the cycle after the decision and is visible to the
merge one cycle later.

Payload and truncation
~~~~~~~~~~~~~~~~~~~~~~

Payload lane words are gathered into 128-bit words. A word is written when its
fourth lane word arrives, on the packet's last word, or when the packet is
closed early. Header words never reach the memory. ``wr_ptr`` is updated at
the same edge as ``mem_we``, so the merge may request the word from the next
cycle on, when the write has reached the array.

An early eop, a new sop or a valid gap longer than ``cfg_gap_limit`` cycles
closes an accepted packet before its length is reached. The ingress then
writes the partial word with its missing bytes zeroed, sets the descriptor's
err bit and records the rest of the packet as a pad region of zero words.
Words that follow the length are dropped and counted once per packet
(``ev_overlen``).

Pad words are written in cycles in which no data word is written, and the next
packet's data words go straight to their own addresses. A new pad region first
spends one cycle in a register of its own and then takes one of two slots, from
which its words are written. This takes the compare that finds a new region out
of the paths into the slots and ``wr_ptr``, and it delays the first pad word by
one cycle. ``wr_ptr`` reports the written prefix. It gives the first pending
pad address, or the data pointer when no pad is pending, and a region that is
still in the register counts as pending. With two regions pending, again
counting the register, a new packet is dropped, because its own truncation
would need a third region. This only happens when a lane closes packets
early faster than the pad words can be written, for example a run of
252-byte packets each cut after one word.

Gate and discards
~~~~~~~~~~~~~~~~~

A word outside any packet is discarded and counted (``ev_discard``, one pulse
per word). While ``cfg_open`` is low, a sop also starts nothing and is
counted. Reception starts at the first sop after ``cfg_open`` rises. A packet
that is already open when ``cfg_open`` falls is completed.

Descriptor FIFO
~~~~~~~~~~~~~~~

``desc_fifo`` holds DESC_DEPTH descriptors in a ring. Each ring entry has its
own clock gate, enabled by the push flop and the one-hot write pointer. The
two oldest entries are also held in the head and next registers. A pop
therefore shows the new head and next at the next edge, and the third entry
is read from the ring for the refill. The err bits sit beside the ring,
indexed by slot. A truncation sets the err bit of the youngest slot, which is
always the open packet.

The 24 fixed descriptors cover the worst case at zero skew. A 252-byte packet
occupies one lane for 2 + 63 = 65 cycles, and the merge follows it
cut-through. Meanwhile each other lane receives a one-word packet every three
cycles, which is 22 packets. REORDER_DEPTH adds the entries that absorb lane
skew.

reorder_merge
-------------

Ports
~~~~~

================ ===== ======= ==================================================
Port             Dir   Width   Use
================ ===== ======= ==================================================
clk, rst         in    1       core clock, synchronous reset
test_en          in    1       clock gate test enable
cfg_skew_timeout in    16      skew timeout in core cycles
head_valid       in    3       per lane, lane l in bit l
head_desc        in    84      lane l in bits 28l+27:28l
next_valid       in    3
next_desc        in    84
wr_ptr           in    24      lane l in bits 8l+7:8l
head_pop         out   3       combinational, pops at the next edge
rd_ptr           out   24      flops, words freed per lane
mem_re           out   3       flop, read request per lane
mem_raddr        out   21      flops, read address per lane
mem_rdata        in    384     lane l in bits 128l+127:128l
out_valid        out   1       flop
out_ready        in    1       from ``strip_align``
out_data         out   128     flops
out_sop, out_eop out   1       flops
out_type         out   2       flops
out_stream       out   2       flops
out_len          out   8       flops
out_err          out   1       flops, final on the eop word
ev_late          out   1       flop, a late or repeated head was discarded
ev_skip          out   1       flop, E jumped
skip_count       out   8       flops, numbers passed over, with ev_skip
================ ===== ======= ==================================================

The base address in the descriptor always equals the lane's read pointer. The
merge therefore reads from ``rd_ptr`` and does not use the base field.

Reading and switching packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The current packet is held in registers: its lane, the words left to read and
its type, stream and length. Each cycle the merge requests one word when the
lane's read pointer differs from ``wr_ptr`` and the output has credit. The read
pointer moves on one word per request, which also frees the word for the
ingress. The earliest write into a freed word comes three cycles after the
array has been read.

The cycle that requests the last word of a packet also picks the next packet.
It compares E+1 with the head of every other lane and with the next
descriptor of the current lane. The current lane is popped at that edge, and
the first word of the new packet is requested in the following cycle. A switch
costs no idle cycle, even when consecutive packets sit on the same lane. When
no match is found, the merge waits and compares every head with E each cycle.
A match found while waiting costs one cycle.

Late discard, jump and startup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These decisions use registered flags computed in the previous cycle: a late
flag per lane, a flag that the head's words are all written, and each head's
distance from E. This keeps the modular subtractions and the three-way minimum
out of the read path.

- A head whose distance (head - E) mod 256 is 128 or more is late. Once all its
  words are written, it is popped and its words are freed without being read
  (``ev_late``). The interface specification calls a number earlier when the
  difference is 1 to 127. A head exactly 128 behind E is neither earlier nor
  later, and the design discards it as late rather than take it for a future
  packet. At most one lane is discarded per cycle. A lane popped in the
  previous cycle is skipped, because its flags still describe the old head.
- While no head equals E and no head is late, E jumps to the head nearest
  above it. This happens when every lane holds a head, or when the skew
  timeout has expired. ``skip_count`` gives the numbers passed over.
- After reset, E is unknown. Once every lane holds a head, or the skew timeout
  has expired, E is set to the oldest head. Before startup, distances are taken
  from the first lane's head with the top bit inverted, so the oldest head has
  the smallest value. Startup counts no skip.

A jump or startup is taken only when the registered view is still current:
no head has appeared or been popped, and E has not changed, since the flags
were computed.

The timeout counter runs while the merge waits with at least one head and no
match. It is cleared by a read, by a head equal to E, by a jump and when no
lane holds a head, but not by a late discard. The jump is taken
``cfg_skew_timeout`` + 1 cycles after the first cycle of the wait.

Read pipeline and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request in cycle t sets the read address register, so the wrapper sees it
in t+1 and returns the data in t+4. The side data (sop, eop, err, type,
stream, length) travels beside it in four stages. The returning word goes to
the output register, or into a five-entry buffer behind it when the output
register is held. Each buffer entry has its own clock gate.

A credit counter holds the number of words in the output register and the
buffer plus the reads in flight. A read is requested only while the counter
is below 6, so returning data always has a place, whatever ``out_ready`` does.
Six is the smallest value that gives one word per cycle with ``out_ready``
high. In steady state, four reads are in flight and one word waits in the
output register. The counter is registered and does not see this cycle's
``out_ready``.

Latency
~~~~~~~

The table follows the lane word that completes a packet's first 16 payload
bytes. Cycle 0 is the cycle in which it is at the lane port. The merge already
holds the packet's descriptor.

===== ===================================================================
Cycle Stage
===== ===================================================================
0     lane port
1     ingress input register; word assembled
2     memory write register and ``wr_ptr``; merge issues the read
3     read address register (request at the wrapper)
4-5   wrapper input registers and array access
6     wrapper read data register
7     merge output register, ``out_valid``
===== ===================================================================

From lane port to ``out_valid`` takes 7 cycles, which the unit testbench
measures. That figure holds when the merge already holds the descriptor,
which is the case for any packet of 16 bytes or more. The descriptor becomes
visible two cycles after the second header word is registered. A 4-byte
packet arriving at a waiting merge is matched in that cycle and read in the
next, so it takes 8 cycles, which the testbench also measures.

Size and timing
~~~~~~~~~~~~~~~

These figures come from Yosys with the ASAP7 slow libraries at 800 ps, mapped
as the block flow maps them. The register count includes the clock-gated
descriptor and buffer entries.

=================================== ======= ========= =====================
Unit                                Cells   Registers Clock gates
=================================== ======= ========= =====================
lane_ingress (DESC_DEPTH 40)        4891    1682      40
reorder_merge                       4013    1141      5
three lanes and the merge           16852   5284      125
=================================== ======= ========= =====================

In the block (REORDER_DEPTH 8, so DESC_DEPTH 32), the release 1.0.1 run's flat
synthesis (run R, commit b832bcc) gives each lane 1,214 registers and 32 clock
gates, and the merge 1,141 registers and 5 clock gates, counted by instance
name. Each lane's registers include the 17 flops of the pad-region register
added in 1.0.1. The flat netlist does not attribute its logic cells to units,
so the cell counts above are from the unit synthesis before 1.0.1.

The three lanes and the merge were also placed alone, repaired and timed at
the slow corner, with ideal clocks and placement parasitics. In that trial,
setup met 800 ps after repair. This is not a sign-off result: the units were
not inside the block floorplan, and the trial did not apply the flow's
dont-use list. The deepest paths are:

- the read issue, which runs from the lane's ``wr_ptr`` compare through the
  credit to ``head_pop``, the current-packet registers and the descriptor
  FIFO's head registers in the lane;
- the E+1 compare against three heads and one next descriptor;
- the ingress acceptance, from header word 1 through the reserved-bit and
  length checks to the state and pointer registers.

The CRC-8 on header word 0 ends in a register, so it has a cycle of its own.

Protocol models
---------------

The reorder protocol was model-checked with Rumur before the RTL was written.
The models are in ``model/murphi``. Run ``make model`` from the top, or
``make`` in ``model/murphi``, to build and check every configuration. Each
one prints its state count and time, and the run fails on any error,
time-out or missing summary. ``make mutants`` turns on, one at a time, each
rule that the models rejected, and fails unless the model then reports an
error.

``reorder_msg.m`` models the messages between the units. Three lanes each
carry a wire holding one packet in flight, an ingress, a descriptor FIFO and a
lane memory. The merge has read requests, read responses, an output FIFO and
an egress that may stall at any time. Sequence numbers are 3 bits wide, with
a half window of 4. The sender puts consecutive numbers on any lane and may
lose a number. It may mark a packet as slow, which stands for a quiet lane
past the skew timeout, or as truncated. The timeout may expire only when no
packet within the skew is still on a wire. The model checks the following:

- delivery order;
- each word read only after it is written, and exactly once;
- err at eop;
- that no jump or startup passes a stored packet or a packet within the skew;
- that a head is classified late exactly when E has passed it;
- that every number is delivered, or counted once as skipped, or lost before
  startup, with late and dropped consistent;
- freedom from deadlock.

``reorder_merge.m`` models the merge cycle by cycle, register for register.
It covers the descriptor FIFOs as head and next, the candidate compare, the
registered late, written and distance flags, the popped and stable masks, the
four-stage read pipeline, the credit and output FIFO, the timeout counter and
startup. The ingress side supplies descriptors, word writes and err bits with
the contract's timing. Order, data and err are checked at the read issue. The
read pipeline and FIFO only keep order, so they are modelled as occupancy, and
an overflow is an error. The model also checks that a read is never held back
by credit in a cycle after ``out_ready`` was high.

================ ============================================ ========== ======
Configuration    Size                                         States     Time
================ ============================================ ========== ======
msg_span4        span 4, 1-word packets, 2-word memories       3,235,712  31 s
msg_long         span 3, 1- and 2-word packets, 3-word mem.    3,092,088  38 s
merge_stall      3 descriptors, 3 words, 1-word packets,       1,030,416  105 s
                 out_ready free
merge_long       3 descriptors, 3 words, 1- and 2-word         1,360,485  109 s
                 packets, out_ready high
================ ============================================ ========== ======

The times are from one run of ``make`` in ``model/murphi`` with 4 threads,
on a shared machine. An earlier run with the same state counts took 32, 33,
86 and 92 s.
Span is how many consecutive numbers may be unresolved. A span of 4 is the
smallest that lets one lost number sit behind three lane heads. The first
full model, with span 4, 1- and 2-word packets and free lane pointers, had
explored more than 200 million states after 30 minutes. It was cut down to these configurations.
The cuts leave the following out:

- absolute pointer values and sequence values, which are renumbered after
  every step, so pointer wrap arithmetic is not covered;
- 2-word packets with span 4;
- egress stalls together with 2-word packets in the merge model;
- the ingress internals: gather, pad regions and header checks;
- a packet in flight more than one deep per lane in the message model;
- timeout values other than 2 in the merge model.

The unit testbench exercises each of these.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is a directed case in ``tests/cases/reorder_cases.txt``
and a test in the unit testbench.

================================= ============================================
Rule rejected (switch)            What the model showed, and the decision
================================= ============================================
First head sets E                 Packet 0 on lane 0 arrived after packet 1
(OLD_STARTUP)                     on lane 1, within the skew, and was lost.
                                  Startup waits for every lane or the
                                  timeout and takes the oldest head.
A head is late only when earlier  After three numbers were skipped, a late
(NARROW_LATE)                     packet sat exactly half the space behind
                                  E. It was neither earlier nor later and
                                  would have been taken for a future
                                  packet. Distance 128 and above is late.
Late head freed before written    The read pointer overtook the write
(DISCARD_UNWRITTEN)               pointer. A discard waits until the head's
                                  words are all written.
Jump with a late head present     The late head hid the expected packet
(JUMP_WITH_LATE)                  behind it on its lane, and the jump
                                  passed that stored packet. No jump while
                                  a head is late.
err taken with the first word     A packet truncated after its first word
(ERR_AT_SOP)                      had been read left without err. err is
                                  sampled when the last word is read.
No mask after a pop               After a discard, the old head's flags
(NO_POP_MASK)                     discarded the next packet, which was the
                                  expected one. A lane popped in the
                                  previous cycle is skipped.
Jump on a stale view (NO_STABLE)  Startup fired on the view of the last
                                  cycle, in the cycle in which an older head
                                  appeared, and passed it. Jump and startup
                                  require an unchanged view.
Five output entries (SMALL_FIFO)  A read was held back by credit with
                                  ``out_ready`` high. The credit and FIFO
                                  are six.
================================= ============================================

Building the models also settled how their checks work. With 3-bit numbers,
consecutive deliveries can lie more than half the space apart once numbers
are skipped, so a modular compare at the egress cannot check order. Order is
checked instead by requiring that every number between two deliveries has
been passed by E. In the merge model, a delayed packet first overtook a later
packet of the same lane, which real lanes never do, and the environment now
forbids it.

The chip keeps the limits that the 3-bit models make visible. A packet that
reaches the merge more than 128 numbers after E passed it looks like a future
packet, so lateness plus lead must stay below 128 sequence numbers.

Unit testbench
--------------

``tests/unit/reorder_tb.v`` drives the three lanes into three ``lane_ingress``
units, the six ``sram_rf128x64`` wrappers and ``reorder_merge``. It checks
the following for every packet:

- every output byte against the sent payload, with zero pad bytes;
- the framing and fields;
- err on the eop word;
- the event counters.

A white-box check fails the run if a jump or startup ever passes a head that
is already visible. Another check fails it if a lane's ``wr_ptr`` moves past a
word that has not been written since the merge freed it. ``make unit`` runs
the testbench. It has 26 tests:

- round robin;
- the latency figures for a 64-byte and a 4-byte packet;
- startup skew;
- 1-word packets at full lane rate, with runs of 30 on one lane;
- a released backlog of 1-word packets in runs of four per lane, which must
  leave with no idle output cycle;
- 252-byte packets at full lane rate;
- random and long egress stalls;
- a lost packet;
- each model counterexample;
- truncation by eop, sop, gap and eop on header word 1;
- truncation inside the last word of a packet's space, with the egress held;
- overlength;
- every header check;
- the gate;
- drops for descriptors and memory space;
- truncations faster than padding;
- a packet 128 numbers late;
- a sweep of the startup timeout against a new head;
- wrap of the sequence numbers and memory pointers.

Each of the following RTL changes makes the testbench fail:

- removing the pop mask;
- removing the stable check;
- raising the credit to 7;
- allowing a jump with a late head;
- sampling err at sop;
- not treating distance 128 as late;
- starting on the first head;
- discarding before the words are written;
- reporting ``wr_ptr`` without the pad regions;
- finding a pad region without the word written in the closing cycle;
- reporting ``wr_ptr`` without a region that waits in the new register;
- not zeroing the truncated word;
- a wrong CRC polynomial;
- dropping the two-region limit;
- not counting a region in the new register as pending;
- disabling the E+1 compare, which adds a cycle at every switch.
