Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show with a failing case.
A second review of the plan added cases C1 to C6. The table keeps each case,
its severity, the fix that the plan and the specification now carry, and the
test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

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
     - ``test=ready``; ``test=ahb``; sign-off timing of the ready paths
   * - R2
     - A quiet lane past the timeout leaves a stale head that no rule removes.
       After ``rst_core_n`` alone, a constant expected number can sit more
       than half the space from the tunnel's numbers.
     - serious
     - A head earlier than expected is discarded and counted. With no match,
       and every lane holding a head or the timeout past, the expected number
       jumps to the earliest head. The start-up rule of C6 sets it after
       reset.
     - Murphi models (``make model``); ``test=lanes``; ``test=resets``
   * - R3
     - A header declares 64 bytes and eop comes after 24: cut-through output
       waits for word 1 forever, or the next packet's payload becomes this
       one's tail.
     - serious
     - Ingress completes every accepted packet to its declared length with
       pad words and an error flag, and drops words past the length. Both are
       counted.
     - Murphi message model (truncation); ``test=shapes``
   * - R4
     - Three writes, then ``rst_core_n`` alone: a toggle handshake re-applies
       only the third write, and after four writes nothing.
     - serious
     - Both ends of every handshake are reset by either reset. After either
       reset the whole image is sent before lanes open.
     - ``test=resets``
   * - R5
     - A first-cycle AHB write after ``hresetn`` rises is completed with
       OKAY while the slave is still held in reset. A packet in the first
       cycles after ``rst_core_n`` loses its header.
     - serious
     - ``hresetn`` is used without a release synchronizer, so the slave
       accepts the first cycle. Lane words are discarded and counted until
       the image is loaded (C2). The interface specification states the
       first accepting cycle of each port.
     - ``test=resets``
   * - R6
     - 32 SDPs of 32 bytes fill a 128 x 64 store exactly, so the header bytes
       have nowhere to go.
     - serious
     - A 32-entry 32-bit header array per stream in flops, parity
       regenerated at egress. Cell area estimate raised to 9,500 um2.
     - ``test=sdp``; first synthesis area (runs table)
   * - R7
     - Three buffered SDPs for one stream leave the merge in 6 cycles and need
       8 store writes, with no cycle left for reads.
     - minor
     - An 8-entry write queue ahead of each store; writes take priority.
     - ``test=sdp``
   * - R8
     - Rows in 10 um channels between jitter macros get no taps.
     - serious
     - Channels of 14 um; the jitter block is about 95 um wide.
     - ``signoff run --early`` tap rule; the floorplan check of channel
       widths
   * - R9
     - Six register files facing south need 202 um of edge where 136 um is
       free.
     - minor
     - Three mirrored pairs (MY, R0) around one 14 um channel per lane.
     - The floorplan check of macro orientation
   * - R10
     - Liberty gives each macro clock pin 3.36 mW at 1.25 GHz, and sign-off
       adds the specification's 3 and 1.5 mW on top.
     - minor
     - None: the limits count the specification's figures, so the drop is
       pessimistic by the Liberty clock power. The plan says so.
     - ``signoff`` ir
   * - C1
     - At zero skew and depth 16, lane 0 carries a 252-byte packet (65 lane
       cycles) while lanes 1 and 2 carry one-word packets every 3 cycles. No
       descriptor is freed until the long packet ends, so each short lane
       runs out at about cycle 49 and drops legal packets.
     - serious
     - Each lane has REORDER_DEPTH + 24 descriptors. REORDER_DEPTH then sets
       only the skew absorbed.
     - ``test=lanes`` (zero-skew mixed lengths)
   * - C2
     - A packet four cycles after ``rst_core_n`` rises must be received by
       one rule and lost by another, and is not counted.
     - serious
     - After either reset, lane words are discarded and counted until the
       image is loaded; reception starts at the next sop; CFG_STATUS.cfg_open
       shows the state.
     - ``test=resets``
   * - C3
     - A pipelined read of register A in the data phase of a write of A
       returns the old value.
     - serious
     - One wait state when a read's address phase meets a write's data phase
       on the same register; the read returns the new value.
     - ``test=ahb`` (back-to-back write and read)
   * - C4
     - The NCO follows the source rate whatever the buffer holds, so each
       lost audio packet lowers the level for good; 32 losses empty the
       buffer.
     - serious
     - Output starts at AUD_START and restarts there after an underflow; the
       level's deviation from AUD_START enters the loop at low gain;
       underflow and overflow are specified.
     - ``test=audio``
   * - C5
     - With ``strm_ready`` low for 60 cycles, 15 SDPs queue; after release the
       merge sends one every 3 cycles and the 8-entry write queue overflows
       with the store mostly empty, losing data inside SDPs.
     - serious
     - A nearly full write queue stalls strip and merge as ``strm_ready``
       does.
     - ``test=sdp`` (stall case)
   * - C6
     - Lane 0 is 20 cycles behind lanes 1 and 2 after reset. The first head
       to arrive (1) sets the expected number, so packet 0 is later discarded
       as late.
     - serious
     - After reset, wait until every lane holds a head or the skew timeout
       expires, then start at the earliest head.
     - Murphi models; ``test=lanes`` (start-up skew)
