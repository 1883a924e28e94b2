# Filler cells

source flow/lib.tcl
read_db [stage_db 5_2_route]

# fill every row gap with the primary flavour's fillers and decaps
set fillers {}
foreach cell $fill_cells {
    if {[string match *_ASAP7_75t_$vt_primary $cell]} {
        lappend fillers $cell
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 5_3_fill
