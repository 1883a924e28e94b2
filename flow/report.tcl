# Timing of one mode at one corner

source flow/lib.tcl
set mode $::env(FLOW_MODE)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_3_place"}]

read_libraries $corner
read_db [stage_db $stage]
if {![string match 3_* $stage]} {
    set ::clock_tree_built 1
}
read_constraints constraints/$mode.sdc
set_parasitics
source flow/parasitics.tcl
set wires [load_parasitics]

# Read the SDC again on the wires, so that the port budgets count from the
# register that is nearest the mean arrival with wires, not on pin loads.
read_constraints constraints/$mode.sdc

set file [report_file $stage.$mode.$corner.timing.txt]
report_checks -path_delay max -group_path_count 10 -format end > $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 10 -format end >> $file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts [format "report: %s %s %s (%s wires): setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, TNS %.1f ps, %d failing (paths in %s)" \
    $stage $mode $corner $wires \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min] $file]
