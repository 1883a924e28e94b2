# Global route

source flow/lib.tcl
set ::clock_tree_built 1
open_stage 4_cts

# signals on M2 to M7 with M1 for pins only, M8 and M9 for the supplies
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
pin_access
global_route -congestion_iterations 30 -congestion_report_file [report_file 5_1_grt.congestion.rpt] -verbose

# repair against the routed wires, then route what moved
estimate_parasitics -global_routing
report_slack "after global route"
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_grt.incremental.rpt]
estimate_parasitics -global_routing
repair_setup
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_grt.incremental.rpt]
check_placement -verbose

# ASAP7 has no antenna rules, so this only confirms that nothing is flagged
check_antennas

estimate_parasitics -global_routing
report_timing_summary 5_1_grt
save_stage 5_1_grt
