Design review
=============

The plan was reviewed before design work against the requirements alone, and
every fault was reported with a concrete failing case. A second review of the
plan added cases C1 to C6. The table keeps each case, its severity, the fix
that the plan and the specification now carry, and the test or run that
covers it.

Bench entries are runs of the testbench, named by their plusargs
(``test=NAME``). The twelve runs that the sign-off bench check makes are
listed in ``design.json``, which the sign-off configuration reads. All twelve
passed in pass-2's whole sign-off (eb38b4a, ``runs/pass2.rst``), on the RTL
and on the synthesized and final netlists. The reorder protocol models in
``model/murphi`` passed ``make model`` in all four configurations at e869a4e.
Floorplan entries name checks of ``scripts/check_floorplan.tcl``, which
passed on pass-2's final database after its ECO stage (ea74db1). Sign-off
entries name the check and the run that judged it. Timing and IR drop
figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With each ready flopped at its pin, ``strm_ready`` = 1, 1, 0, 1 loses
       one word and repeats another, or halves egress to 64 bits a cycle. On
       AHB, a read right after an IDLE returns data loaded before the address
       was known.
     - serious
     - Each ready drives only the load enables of its port register and a
       two-entry skid buffer (``reg_slice``). The AHB address phase is decoded
       straight into the ``hreadyout`` and ``hrdata`` flops.
     - ``test=ready`` (seeds 1 and 2) and ``test=ahb`` (reads after IDLE
       cycles). The sign-off slack check on pass-2 after its ECO stage
       (ea74db1) finds no failing endpoint in any mode or corner. Pass-1
       failed it on 44 endpoints from ``aud1_ready``.
   * - R2
     - A quiet lane past the timeout leaves a stale head that no rule removes.
       After ``rst_core_n`` alone, a constant expected number can sit more
       than half the space from the tunnel's numbers.
     - serious
     - A head earlier than expected is discarded and counted. With no match,
       and every lane holding a head or the timeout past, the expected number
       jumps to the earliest head. The start-up rule of C6 sets it after
       reset.
     - The reorder models (``reorder_msg.m`` with quiet lanes, late discard,
       jump and start-up, ``reorder_merge.m`` with the timeout counter).
       ``test=lanes`` (quiet lane and late packet, lost packets, sequence
       wrap) and ``test=resets`` (traffic after ``rst_core_n`` alone).
   * - R3
     - A header declares 64 bytes and eop comes after 24: cut-through output
       waits for word 1 forever, or the next packet's payload becomes this
       one's tail.
     - serious
     - Ingress completes every accepted packet to its declared length with
       pad words and an error flag, and drops words past the length. Both are
       counted.
     - ``test=shapes`` (seeds 1 and 2), with eop after 6 words of a 64-byte
       packet and words past the length. The message-level model
       ``reorder_msg.m`` checks err at eop of a truncated packet that keeps
       its declared length. The pad words themselves are outside the models.
   * - R4
     - Three writes, then ``rst_core_n`` alone: a toggle handshake re-applies
       only the third write, and after four writes nothing.
     - serious
     - Both ends of every handshake are reset by either reset. After either
       reset the whole image is sent before lanes open.
     - ``test=resets`` (configured hop and streams, then ``hresetn`` alone
       and ``rst_core_n`` alone)
   * - R5
     - A first-cycle AHB write after ``hresetn`` rises is completed with
       OKAY while the slave is still held in reset. A packet in the first
       cycles after ``rst_core_n`` loses its header.
     - serious
     - ``hresetn`` is used without a release synchronizer, so the slave
       accepts the first cycle. Lane words are discarded and counted until
       the image is loaded (C2). The interface specification states the
       first accepting cycle of each port.
     - ``test=resets`` (an AHB write in the first cycle after ``hresetn``,
       lane words from the first cycle after ``rst_core_n``)
   * - R6
     - 32 SDPs of 32 bytes fill a 128 x 64 store exactly, so the header bytes
       have nowhere to go.
     - serious
     - A 32-entry 32-bit header array per stream in flops, parity
       regenerated at egress. Cell area estimate raised to 9,500 um2.
     - ``test=sdp`` (32 SDPs per stream held, then drained). Synthesis run
       synth-d8 (0962c4a) gave 12,220 um2 of cells, above the estimate, and
       the outline follows from that figure.
   * - R7
     - Three buffered SDPs for one stream leave the merge in 6 cycles and need
       8 store writes, with no cycle left for reads.
     - minor
     - An 8-entry write queue ahead of each store. Writes take priority.
     - ``test=sdp`` (back-to-back SDP bursts on one stream, SDP bursts
       against the write queue)
   * - R8
     - Rows in 10 um channels between jitter macros get no taps.
     - serious
     - Channels of 14 um. The jitter block is about 95 um wide.
     - The tap rule of the sign-off placement check, passed in the early run
       on the placed database (``runs/early.rst``) and in pass-2's whole
       sign-off. The floorplan check "channels between macros" (at least
       14 um).
   * - R9
     - Six register files facing south need 202 um of edge where 136 um is
       free.
     - minor
     - Three mirrored pairs (MY, R0) around one 14 um channel per lane.
     - The floorplan checks "macro orientation" (every macro R0 or MY) and
       "shared pin channels" (seven pairs facing one channel, three of them
       in the reorder row).
   * - R10
     - Liberty gives each macro clock pin 3.36 mW at 1.25 GHz, and sign-off
       adds the specification's 3 and 1.5 mW on top.
     - minor
     - None for the accounting. The limits count the specification's
       figures, so the drop is pessimistic by the Liberty clock power, as the
       plan states (Budgets). Pass-2's worst VSS nodes lie at the register
       files' own clock buffers (``BUFx16f``, two 25 fF clock pins each),
       which the clock-tree stage had put level with the first clock pin next
       to the core's top edge. That stage now places each of these buffers
       on the nearest M5 ground strap beside the pin edge.
     - The sign-off ir check failed on pass-2 (eb38b4a) at 3.17% on VSS
       (22.2 mV, 3% allowed) and read 2.83% on VDD. Pass-1 read 2.58% on VSS
       without these buffers. No recorded run has judged the new buffer
       placement, so the check stays open in ``signoff/pending``.
   * - C1
     - At zero skew and depth 16, lane 0 carries a 252-byte packet (65 lane
       cycles) while lanes 1 and 2 carry one-word packets every 3 cycles. No
       descriptor is freed until the long packet ends, so each short lane
       runs out at about cycle 49 and drops legal packets.
     - serious
     - Each lane has REORDER_DEPTH + 24 descriptors. REORDER_DEPTH then sets
       only the skew absorbed.
     - ``test=lanes`` (mixed lengths at zero skew, with a 252-byte packet on
       lane 0 against 1- to 16-byte packets on lanes 1 and 2, and descriptor
       capacity)
   * - C2
     - A packet four cycles after ``rst_core_n`` rises must be received by
       one rule and lost by another, and is not counted.
     - serious
     - After either reset, lane words are discarded and counted until the
       image is loaded. Reception starts at the next sop, and
       CFG_STATUS.cfg_open shows the state.
     - ``test=resets`` (lane words from the first cycle after ``rst_core_n``
       must be discarded and counted, and CFG_STATUS is read during a long
       core reset)
   * - C3
     - A pipelined read of register A in the data phase of a write of A
       returns the old value.
     - serious
     - One wait state when a read's address phase meets a write's data phase
       on the same register. The read returns the new value.
     - ``test=ahb`` (every configuration register written and read back to
       back, and random back-to-back traffic). The testbench checks the wait
       states of every AHB transfer in every run.
   * - C4
     - The NCO follows the source rate whatever the buffer holds, so each
       lost audio packet lowers the level for good. 32 losses empty the
       buffer.
     - serious
     - Output starts at AUD_START and restarts there after an underflow. The
       level's deviation from AUD_START enters the loop at low gain, and
       underflow and overflow are specified.
     - ``test=audio`` (underflow and restart, restart at the start level,
       jitter buffer overflow, DPLL lock)
   * - C5
     - With ``strm_ready`` low for 60 cycles, 15 SDPs queue. After release
       the merge sends one every 3 cycles and the 8-entry write queue
       overflows with the store mostly empty, losing data inside SDPs.
     - serious
     - A nearly full write queue stalls strip and merge as ``strm_ready``
       does.
     - ``test=sdp`` (SDPs behind a stalled video word, SDP bursts against
       the write queue)
   * - C6
     - Lane 0 is 20 cycles behind lanes 1 and 2 after reset. The first head
       to arrive (1) sets the expected number, so packet 0 is later discarded
       as late.
     - serious
     - After reset, wait until every lane holds a head or the skew timeout
       expires, then start at the earliest head.
     - The start-up rule of both reorder models. Under the rejected rule, in
       which the first head sets the expected number, the message model
       loses packet 0. ``test=lanes`` (start-up skew with lane 0 20 cycles
       behind, and the reorder case ``startup_skew``).

Findings after the plan
-----------------------

The correlation of the flow's timing views with sign-off on pass-1 (run
corr-1, ``runs/correlation.rst``) found two faults in the flow and repair
margins that rested on them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Finding
     - Fix
     - Covered by
   * - The flow's extraction never reached its timer, so the post-route view
       read setup at +54.0 ps where sign-off read -12.06 ps.
     - ``flow/parasitics.tcl`` writes the extraction to a SPEF and reads it
       back. It stops on a signal cut layer without resistance and on a
       loaded driver without extracted wires.
     - corr-1 (a6838e9), where the fixed view with the SDC read again equals
       sign-off's at every endpoint. In pass-2 (eb38b4a) the flow's report on
       the routed database read sign-off's setup and hold to the picosecond.
   * - The port budgets' reference register was picked on pin loads, which
       moved every port path by 0.79 ps (func, SS) up to 12.9 ps (ECO
       session).
     - The report and ECO stages read the SDC again after their wires. The
       clock-tree and global-route stages still read it only before their
       wire estimates, and the hand-off's corner views read it before their
       SPEF.
     - Pass-2 after its ECO stage (ea74db1), where the flow's report and the
       sign-off slack check both read +3.0 ps of setup and +3.1 ps of hold.
   * - The 15 ps repair margins after the clock tree rested on both faults.
       At the 99th percentile the global-route view reads setup 23.0 ps and
       hold 5.9 ps better than sign-off.
     - ``flow/setup.tcl`` sets 23 ps for setup and keeps 15 ps for hold, with
       its reason. Since 1.0.1 setup takes 33 ps, the gap and the block's own
       10 ps (``runs/margins.rst``).
     - Run A (cf70e42), whose whole sign-off read setup +16.1 ps at SS and
       hold +5.1 ps at FF in every mode (``runs/release.rst``).

Review of the 1.0.1 RTL changes
-------------------------------

Two changes to the frozen RTL were each reviewed in the plan's way, against
the interface specification and the unit descriptions alone, by a reviewer
who had not seen them. P cases concern the lane ingress change, which holds a
new pad region one cycle in ``pad_new_v``, ``pad_new_start`` and
``pad_new_end`` before it enters the two slots (commit 6eed8cd). A cases
concern the audio change, which registers the loop filter's stream selects
in a new DIFFER state, splits its word add over ADD and a new CLAMP state,
and splits the NCO's phase add at bits 14 and 27 (commits 2a39696 and
cd51f7f). Rows of severity none are cases that the reviewer worked and found
correct. The reviewers ran ``make unit`` and side-by-side benches of the old
and new RTL of their own. Those benches are not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A packet cut by a sop leaves two pad words, the next packet is
       header-only with one, and a third packet's header follows at once.
       The old RTL accepts the third packet and the new one drops it, because
       each region now counts as pending one cycle longer. Under random
       truncations drops rose from 183 to 232 of about 2,700 packets.
     - minor
     - Not changed in 1.0.1. The acceptance rule of the interface
       specification (Lane reception) still holds. The reviewer's fix, which
       treats slot a as free in the cycle of its last pad word, puts an
       increment and compare back on the accept path and was not taken.
     - None. ``truncations faster than padding`` only checks that a packet
       is dropped.
   * - P2
     - A 252-byte packet cut after one payload word, followed by a complete
       64-byte packet on the same lane, delivers the second packet 22 cycles
       (old RTL) or 23 cycles (new) after the lane word that completes its
       first 16 bytes. The 16-cycle latency rule does not say that it excludes
       a packet behind a truncated one.
     - minor
     - Not changed in 1.0.1. The 16 words of the cut packet leave first, so
       no design can meet the 16-cycle rule in this case. The interface
       specification (Stream egress) now bounds a packet behind pad words
       from the cycle in which the last pad word ahead of it is written.
     - ``test=shapes`` (seeds 1 and 2), phase ``latency behind cut packets``.
       It cuts 252-byte packets after 0, 1, 2, 5 and 10 payload words, by
       eop, sop and gap, puts 4- to 252-byte packets right behind them and
       checks each against the bound. The case above reads 24 cycles with the
       64-byte sop in the cycle after the eop, and 23 with one idle cycle
       between.
   * - P3 to P12
     - Capacity (never a third region, the register never meets two full
       slots), ``wr_ptr`` during the register cycle, a region found as
       another completes, back-to-back truncations and header-only packets,
       a cut in the last word of the space, the gap timeout, header-only
       latency, reset in mid run, pointer wrap at 128 and 256, scan and test
       mode.
     - none
     - None needed.
     - ``make unit`` (26 reorder tests, among them the new
       ``wr_ptr`` check and the cut in the last word of the space),
       ``make xcheck``, the reviewer's own random bench.
   * - P13
     - The size table of the reorder unit omits the 17 new flops per lane.
     - minor
     - The reorder unit description gives the registers and clock gates
       per lane and of the merge from the release run's synthesis (run R).
     - None (document).
   * - A1, A2, A4 to A11
     - Four streams' timestamps back to back (every update served, the last
       word 226 cycles after the last timestamp), a FREQ_INIT write near an
       update, ``cfg_start_level`` read in DIFFER, stream state mixed between
       streams, the ALU and shifter selects decoded from ``st_next``,
       saturation at both limits of the split add, carries at the 14 and 27
       bit splits over phase wrap and word changes, reset in mid-update,
       underflow restart, the audio unit description's figures.
     - none
     - None needed.
     - ``make unit`` (``audio_nco_tb`` checks pacing and ``count`` exactly),
       the bench's exact tracking-word check, the reviewer's own
       side-by-side bench (about 35,000 updates) and an exhaustive check of
       the split add at the limits. No project test covers the 59-cycle
       update, four streams back to back, the saturation limits or a reset
       in mid-update.
   * - A3
     - While a stream runs and its first two measuring timestamps after a
       reset both give dN = 0, a FREQ_INIT write in the 44 cycles before the
       first tracking update shows in the word and is then overwritten by
       the earlier FREQ_INIT plus the step. The window was 43 cycles before
       the change.
     - minor
     - Not changed. Software cannot time a register write to the cycle. The
       audio unit description should state the window.
     - None. Found by reading the RTL, not run.

Review of the 1.1 ERROR response
--------------------------------

Before the 1.1 patch was written, its plan for the AHB slave was reviewed in
the same way by a reviewer new to it, against the change request, the
interface specification and the 1.0 slave. The reviewer applied the plan to
a copy of the 1.0 RTL and ran a directed bench of their own (524 cycles, no
mismatch on the planned RTL, 338 on the 1.0 RTL), compared the planned decode
with the request over every address, size and direction, ran the 1.0
register unit bench against the planned RTL and timed the hreadyout path on
the 1.0 placement. Those benches are not part of the project. The top-level
bench failures (E14), the timing after routing and the scan and sign-off
items were reasoned, not run. The "Covered by" column names the phases of
the 1.1 bench (``eco/ahb_error/tb.patch``) and of the 1.1 register unit bench
(``eco/ahb_error/unit.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1 to E3, E5
     - ERROR on the first transfer after ``hresetn``; an ERROR whose next
       transfer the master keeps (a legal read, a legal write, another
       erroring transfer) or cancels to IDLE; back-to-back ERRORs. The next
       address phase is sampled in the second ERROR cycle, where ``hready``
       is high.
     - none
     - None needed.
     - ``test=resets``, phases ``ERROR first after hresetn, next kept`` and
       ``next cancelled``; ``test=ahb``,
       phases ``ERROR and the transfer behind it`` and ``random transfers
       with ERROR``; ``regs_tb``.
   * - E4
     - ERROR around the read-after-write wait state: an erroring read right
       after a write to its register, an erroring transfer held through the
       wait state, a sub-word write between a word write and its read. An
       ERROR and the wait state never meet, because no erroring transfer
       sets ``write_q``.
     - none
     - None needed.
     - ``test=ahb``, phase ``ERROR beside the read-after-write wait state``;
       ``regs_tb``, phase ``ERROR beside writes and the read-after-write
       wait state``.
   * - E6 to E9
     - Reads and writes of BIST_CTRL, writes to every read-only register,
       every size, unaligned words, offsets 0x0C0 to 0xFFF, IDLE, BUSY and
       ``hsel`` low with any address.
     - none
     - None needed. An unaligned word is treated as outside the map, which
       the interface specification now states.
     - ``test=ahb``, phases ``ERROR at unmapped offsets``, ``ERROR at
       unaligned offsets and other sizes``, ``ERROR on writes to read-only
       registers`` and ``OKAY for BIST_CTRL reads, IDLE, BUSY and hsel
       low``.
   * - E10, E11
     - Another slave holds ``hready`` low under an erroring address phase;
       ``hresetn`` asserted in either ERROR cycle.
     - none
     - None needed.
     - ``regs_tb``, phase ``hresetn alone`` (first ERROR cycle only). No
       test holds ``hready`` low from another slave, and none asserts
       ``hresetn`` in the second ERROR cycle.
   * - E12
     - ``hrdata`` is 0 in both cycles of an erroring read, and an erroring
       write leaves it at the last read value, as in 1.0.
     - none
     - The interface specification says so.
     - The bench's bus monitor checks the read data; ``regs_tb`` checks
       both.
   * - E13
     - Every legal access keeps its 1.0 cycle behaviour.
     - none
     - None needed.
     - The 1.0 phases of ``test=ahb`` and ``regs_tb``, unchanged.
   * - E14
     - The 1.0 benches fail on the 1.1 RTL, because they expect OKAY for
       the accesses that now give ERROR (``regs_tb`` failed 45 checks).
     - minor
     - The 1.1 patches change both benches. The 1.0 benches stay with the
       1.0 RTL.
     - ``make eco-unit`` and ``make eco-test``.
   * - E15
     - The documents still said that ``hresp`` is always OKAY.
     - minor
     - The interface specification, the register unit description and the
       integration guide give both releases.
     - None (documents).
   * - E16
     - The 1.0 sign-off configuration allows ``hresp`` as a constant
       output, and the 1.0 timing views have no ``hresp`` arc.
     - minor
     - The allowance stays only in the 1.0 configuration, and ``make
       handoff`` writes the 1.1 views from the ECO database.
     - The ECO configuration's sign-off.
   * - E17
     - Stitching ``hresp_q`` into the nearest chain could put an hclk flop
       into a chain of clk_core flops, which would need lockups.
     - minor
     - The ECO stitches a new flop after the nearest flop of its own clock
       domain, which lies in chain 15.
     - ``check_scan`` and ``scan_sim`` on the ECO database.
   * - E18
     - The decode can reuse the nets that already drive ``write_q``,
       ``bist_write_q`` and the ``read_index_q`` enable, with about four
       cells in place of the planned 20 to 30.
     - minor
     - Not taken. The ECO copies the cone of the resynthesized RTL, which
       the equivalence check proves against that netlist. It added 37 cone
       cells and one flop.
     - The ECO configuration's equivalence.
   * - E19
     - ``hresp`` timing: the block has 1.425 ns of the 2.5 ns ``hclk``
       period for an output, and the matching ``hreadyout`` path had
       +1,299 ps at placement.
     - none
     - None needed.
     - The ECO configuration's sign-off.

Review of the 1.2 macro clock gates
-----------------------------------

Before the 1.2 patch was written, its plan (the plan, Release 1.2) was
reviewed in the same way by a reviewer new to it. The reviewer copied the
three memory wrappers with the planned gates and ran them side by side with
the 1.1 wrappers, each set behind its own BIST controller, comparing read
data, fail bits and BIST results every cycle and the arrays at the end, over
power-up, resets, dense, sparse and same-address traffic, reset in
mid-traffic, BIST after traffic and ``test_en`` high and toggling (Icarus,
four-state, six seeds, three with a stuck macro bit; Verilator, three seeds).
Every run matched, and the gated edges equalled the cycles with the enable
high. The reviewer also re-derived the trial's size choices and measured the
free row space at each macro clock buffer and the enable timing on the 1.1
placement with the gates inserted. Those benches and sessions are not part
of the project. Scan observability, bist and shift timing, IR drop and the
power arithmetic were reasoned, not run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A BIST pass, and a BIST pass after traffic. Each March operation
       sets one registered enable, so its edge passes and no other. The
       plan said every macro is accessed every cycle, but the 128-word
       macros get no operation at addresses 128 to 255.
     - none
     - The plan's sentence is corrected.
     - ``test=bist``, ``test=bist_fail``.
   * - G2
     - The first access after each reset, and power-up. The first edge that
       samples the reset still passes if an enable was 1, as in 1.1.
     - none
     - The plan's wording is corrected.
     - ``test=resets``, ``test=bist``; gate-level simulation from random
       and all-ones starts; the gate checks (``gate_check.sv``: no macro
       clock edge from the second edge of a core reset on).
   * - G3
     - Back-to-back accesses and a same-cycle write and read of one register
       file. The trial gave one register file's ``wclk`` and ``rclk``
       different sizes, 3.3 ps apart at SS.
     - none
     - Both pins of a macro get the same size (``select.py``).
     - ``test=workload``, ``test=lanes``, ``test=shapes``.
   * - G4
     - A read whose data is used cycles later. ``rd_out`` holds with no
       edge, and only ``rdata_q`` reads it, the cycle after a read edge.
     - none
     - None needed.
     - ``test=sdp``, ``test=audio``, ``test=ready``.
   * - G5
     - A gate stuck open changes no function, and scan cannot observe a
       gate's enable input; only power sees it.
     - minor
     - Each gated pin's toggle rate in the workload's activity is checked
       against its enable's share of cycles (``gate_activity.py``, part of
       the 1.2 own checks).
     - ``test=bist``, ``test=bist_fail`` (a gate stuck closed); the gate
       checks (``gate_check.sv``: an edge with its enable low, stuck open,
       in simulation); the 1.2 own checks (stuck open, in the workload's
       activity).
   * - G6
     - The hold into ``u_jitter_mem_s2_a`` at FF has 4.8 ps above the
       block's margin, so a 10 ps move is not allowed there in the late
       direction. The slack table was func only, and 12 pins, not 11, moved
       more than 5 ps in the trial.
     - minor
     - The plan states the bound; the record gives the macro slacks in
       func, bist and shift.
     - The 1.2 sign-off's timing; ``make gate-arrivals``.
   * - G7
     - The enable register's leaf is not under the gate's tap for 13 of the
       24 gates, and each macro pair shares one enable register.
     - minor
     - The plan's argument is replaced by a direct check of every gate's
       enable in each mode and corner (reviewer's estimate +314.7 ps setup
       at SS, +102.0 ps hold at FF in func).
     - The 1.2 sign-off's timing; ``make gate-arrivals``.
   * - G8
     - The DC sizes (2.592 um) do not fit in the buffer's free row at
       ``u_reorder_mem_l0_hi``, ``u_reorder_mem_l0_lo`` and
       ``u_sdp_store_s0``, so the first trial's numbers did not hold there.
     - minor
     - The trial places the gates first (widest size, every 1.1 cell
       locked) and times every size in those sites on estimated wires; the
       ECO uses the trial's sites.
     - The record's arrival table after routing.
   * - G9
     - Register-file pins at 49 to 50 ps of slew at TT in the first trial,
       on an optimistic wire.
     - minor
     - The placed trial measures the slew with the gates in their sites;
       the record gives the routed slew of each pin.
     - The 1.2 sign-off's electrical check; the record.
   * - G10
     - The macro models with a stopped clock hold their outputs; the kit's
       views give only a minimum period, and the plan overstated what the
       views show.
     - none
     - The plan's wording is corrected.
     - The 1.2 sign-off's timing and gate-level simulation.
   * - G11
     - The power derivation checks out (47.8 mW for the macros, 81.6 mW in
       all; the gates about 0.1 mW). The removed buffers were 0.55 mW in
       the plan and 0.4 mW in the sign-off configuration's comment.
     - none
     - The comment is corrected.
     - The 1.2 sign-off's power check.
   * - G12
     - Left out: the reorder unit bench needs ``test_en`` tied; nothing
       compares 1.1 and 1.2 directly; the 1.2 IR figure no longer bounds
       BIST mode; the current step when BIST starts is not analysed.
     - minor
     - ``eco/sram_clock_gate/unit.patch`` ties ``test_en`` in the reorder
       unit bench. The plan states the IR and current-step limits. No
       direct 1.1 against 1.2 bench is kept in the project, apart from the
       1.1 bench passing on the 1.2 RTL.
     - ``make gate-unit``; the 1.1 bench on the 1.2 RTL (``make
       gate-test``).
