# Timing repair with SLVT on what still fails

source flow/lib.tcl
open_stage 3_2_repair $place_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_slack "before repair_timing with $vt_limited"

# Offer SLVT in a session of its own. A second repair_timing in the session
# that had barred it placed no SLVT cell at all on the test top.
if {[sta::worst_slack_cmd max] < 0} {
    repair_setup $setup_margin_place
    report_slack "after repair_timing with $vt_limited"
}

save_stage 3_2_slvt
