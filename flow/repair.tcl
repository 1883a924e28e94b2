# Electrical and timing repair after placement

source flow/lib.tcl
open_stage 3_1_gpl
set_routing_layers -signal $signal_layers -clock $clock_layers

# tie cells beside their loads, then slew, load and fanout
foreach tie [list $tie_hi $tie_lo] {
    lassign $tie cell port
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$cell/$port] 0]
}
estimate_parasitics -placement
repair_design
report_slack "after repair_design"

# setup with LVT and RVT, then SLVT only on what still fails
set limited [get_lib_cells *_ASAP7_75t_$vt_limited]
set_dont_use $limited
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_slack "after repair_timing without $vt_limited"
if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use $limited
    apply_dont_use
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    report_slack "after repair_timing with $vt_limited"
}

save_stage 3_2_repair
