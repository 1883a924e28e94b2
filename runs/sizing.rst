Trial synthesis and REORDER_DEPTH
=================================

The first synthesis of the complete RTL was run at two reorder depths with
the flow's synthesis script (Yosys, ABC speed script, LVT flops and LVT/RVT
logic at the slow corner, 800 ps). Logic cells leave out buffers and tie
cells, as the sign-off size check counts them.

============== ============= ============ ========= ===============
REORDER_DEPTH  All cells     Logic cells  Flops     Cell area (um2)
============== ============= ============ ========= ===============
16             87,616        80,911       22,797    12,499
8              86,215        79,649       22,245    12,220
============== ============= ============ ========= ===============

Each step of eight descriptors per lane costs about 1,260 cells, so the
depth cannot bring the block near the planned 50,000 cells. It is set to 8,
the value nearest to that figure, which still absorbs the lane skew that the
bench applies. The 24 fixed descriptors per lane that cover mixed packet
lengths at zero skew stay whatever the depth.

The size comes from the function that the plan asks for. The largest parts
are the SDP header arrays (4,096 flops and a 128-way read multiplexer,
about 10,700 cells), the five per-stream and shared audio loop registers,
the register bank's configuration image and status snapshot on both sides of
the crossing, and the BIST collars with their port registers on all 18
macros. The planned figure is an estimate, and the block stays within the
specification's ceiling of 100,000 cells.
