Repair margins
==============

The specification's limits are zero slack in every mode and corner. The
block keeps its own margin on top, so that a clean run signs off with room
to spare: at least +10 ps of setup at the slow corner and +5 ps of hold at
the fast corner, in func, bist and shift. Each repair stage aims at that
margin plus the amount by which its own timing view can read better than
sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Derivation
   * - Placement
     - 0
     - none
     - Ideal clocks and estimated wires. The view reads up to 102 ps better
       than sign-off at the 99th percentile (``correlation.rst``, Stage views
       and margins), so no margin here can stand in for the later stages.
   * - Clock tree and global route
     - 33
     - 15
     - The global-route view reads setup up to 23.0 ps and hold up to 5.9 ps
       better than sign-off at the 99th percentile of register paths. Setup
       takes that gap and the own 10 ps. Hold keeps 15 ps, which covers the
       gap, the own 5 ps, and the few ps by which a top level's flat timing
       can read hold inside a block worse than the block alone.
   * - ECO round
     - 15
     - 7
     - The round times the database's own extraction, which equals
       sign-off's (``correlation.rst``). The new routes of the round then
       move the figures a little. Pass-2's round asked for +5 ps and sign-off
       read +3.0 ps, and the release run's asked for +5 and read +8.0. Hold
       asked for +2 and read +3.1 and +2.3. The round keeps 5 ps of setup and
       2 ps of hold for that, on top of the own margins.

Release 1.0's ECO round used 5 and 2 ps. Its sign-off read +8.0 ps of
setup and +2.3 ps of hold, but two later clean runs of the same commit read
-0.4 and -2.3 ps of setup, because the clock tree stage did not repeat
(``repeat.rst``) and the lane ingress path left the repair nothing to do. With
the flow repeating, a clean run reads the same figures every time, so the
margins above carry no allowance for a spread between runs.
