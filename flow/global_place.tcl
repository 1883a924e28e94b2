# Global placement

source flow/lib.tcl
open_stage 2_5_scan $place_corners
check_constrained
check_macros

# Placement is driven by wire length alone, and repair follows right after.
# In timing-driven mode, 10 minutes into placement, the resizer's buffering
# pass was a fifth of the way through its first iteration on this netlist.
# Congestion is judged by global routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density

save_stage 3_1_gpl
