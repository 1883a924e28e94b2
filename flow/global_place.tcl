# Global placement

source flow/lib.tcl
open_stage 2_5_scan
check_constrained
check_macros

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_gpl
