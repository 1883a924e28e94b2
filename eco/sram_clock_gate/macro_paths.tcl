# Macro paths and clock arrivals
#
# Worst setup and hold slack into and out of each macro, and the clock
# arrival at each macro clock pin, on a final database with its extracted
# SPEF, one corner a session.

source flow/lib.tcl
set corner $::env(CHECK_CORNER)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
read_libraries $corner
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_parasitics
read_spef $::env(CHECK_SPEF)
read_constraints constraints/$mode.sdc

proc worst {label args} {
    global mode corner inst delay
    utl::redirectStringBegin
    report_checks {*}$args -group_path_count 1 -format end
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields end] in {(MET) (VIOLATED)}} {
            puts "macro_paths $mode $corner $delay $inst $label [lindex $fields end-1] [lindex $fields 0]"
            return
        }
    }
    puts "macro_paths $mode $corner $delay $inst $label none"
}
foreach inst [lsort [lmap i [[ord::get_db_block] getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]}}]] {
    set ins [get_pins -quiet $inst/* -filter "direction == input"]
    set outs [get_pins -quiet $inst/* -filter "direction == output"]
    foreach delay {max min} {
        worst into -to $ins -path_delay $delay
        worst from -through $outs -path_delay $delay
    }
}

# enable timing at each clock gate of a macro clock pin
foreach inst [lsort [lmap i [[ord::get_db_block] getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]}}]] {
    foreach name $macro_clock_pins {
        set iterm [[[ord::get_db_block] findInst $inst] findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$driver getMaster] getName]]} continue
        foreach delay {max min} {
            worst enable -to [get_pins [$driver getName]/ENA] -path_delay $delay
        }
    }
}

# clock arrival and slew at each macro clock pin, and the cell that drives it
foreach inst [lsort [lmap i [[ord::get_db_block] getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]}}]] {
    foreach name $macro_clock_pins {
        set pin [get_pins -quiet $inst/$name]
        if {![llength $pin]} continue
        set driver [[[[[ord::get_db_block] findInst $inst] findITerm $name] getNet] getFirstOutput]
        puts [format "macro_clock %s %s %s/%s early %.2f late %.2f slew %.2f driver %s %s" $mode $corner $inst $name \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
            [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
    }
}
