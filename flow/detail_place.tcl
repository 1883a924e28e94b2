# Detailed placement

source flow/lib.tcl
open_stage 3_2_slvt $place_corners

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

estimate_parasitics -placement
report_timing_summary 3_3_place
save_stage 3_3_place
