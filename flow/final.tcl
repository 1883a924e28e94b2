# Final database, DEF and netlist

source flow/lib.tcl
set from [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "5_3_fill"}]
read_libraries slow
read_db [stage_db $from]
global_connect

# check the database before it is handed on
check_placement -verbose
if {![design_is_routed]} {
    error "[stage_db $from] has unrouted nets"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_design_area

# The netlist leaves out the cells without logic: taps, fillers and decaps.
set physical_only {}
foreach pattern {TAPCELL* FILLER* DECAP*} {
    foreach master [get_lib_cells -quiet */$pattern] {
        lappend physical_only [get_name $master]
    }
}
write_def $build_dir/6_final.def
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/6_final.v
save_stage 6_final
