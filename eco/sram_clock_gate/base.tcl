# Macro clock arrivals of the 1.1 database on its extracted wires, for the trim

source flow/lib.tcl
read_libraries
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics
read_spef $::env(BASE_SPEF)
read_constraints constraints/func.sdc

# early over both corners (FF) and late (SS) at each macro clock pin
set handle [open $::env(BASE_OUT) w]
puts $handle "# Macro clock arrivals (ps) of $::env(BASE_DB), written by eco/sram_clock_gate/base.tcl; do not edit"
foreach inst [lsort [lmap i [[ord::get_db_block] getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]}}]] {
    foreach name $macro_clock_pins {
        set pin [get_pins -quiet $inst/$name]
        if {![llength $pin]} continue
        puts $handle [format "set base(%s/%s) {%.3f %.3f}" $inst $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
close $handle
puts "base: wrote $::env(BASE_OUT)"
