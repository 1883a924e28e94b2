# Setup timing of one mode at the slow corner

source flow/lib.tcl
set mode $::env(FLOW_MODE)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_3_place"}]

read_libraries slow
read_db [stage_db $stage]
read_constraints constraints/$mode.sdc
set_parasitics
estimate_parasitics -placement

set file [report_file $stage.$mode.timing.txt]
report_checks -path_delay max -group_path_count 10 -format end > $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
puts [format "report: %s %s slow: WNS %.1f ps, TNS %.1f ps, %d failing endpoints (paths in %s)" $stage $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] $file]
