# Detailed route

source flow/lib.tcl
read_libraries slow
read_db [stage_db 5_1_grt]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
    error "[stage_db 5_1_grt] holds no global route"
}

# the layers come from set_routing_layers
detailed_route -droute_end_iter $route_iterations -output_drc [report_file 5_2_route.drc.rpt] -verbose 1

# Stop on an open net. Markers are counted here and judged at sign-off.
set markers [detailed_route_num_drvs]
puts "route: $markers violations after detailed route (places in [report_file 5_2_route.drc.rpt])"
check_antennas
if {![design_is_routed]} {
    save_stage 5_2_route_failed
    error "detailed route left nets unrouted"
}
save_stage 5_2_route
