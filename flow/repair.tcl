# Electrical and timing repair after placement, LVT and RVT

source flow/lib.tcl
open_stage 3_1_scan $place_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# tie cells beside their loads, then slew, load and fanout
foreach tie [list $tie_hi $tie_lo] {
    lassign $tie cell port
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$cell/$port] 0]
}

# Every port that switches gets a buffer beside its pin, so that the fabric's
# driver and load see one known cell. Buffered here rather than after the
# tree, repair sizes them for their loads: pass-1's BUFx2 on aud1_ready,
# added at global route, drove 19.5 fF and started the worst setup path.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$vt_primary

estimate_parasitics -placement
repair_electrical
report_slack "after repair_design"

# setup without SLVT
set_dont_use [get_lib_cells *_ASAP7_75t_$vt_limited]
repair_setup $setup_margin_place
report_slack "after repair_timing without $vt_limited"

save_stage 3_2_repair
