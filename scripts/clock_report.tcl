# Clock insertion delay and skew

source flow/lib.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_cts.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
puts "clock_report: $database, $mode mode, $corner corner"

read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_parasitics
source flow/parasitics.tcl
set wires [load_parasitics]
set stage [file rootname [file tail $database]]
puts "clock_report: wires from $wires"

# collect every register clock pin and every macro clock pin by clock
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend sinks "[get_name $clocks] flops" $pin
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $macro_clock_pins {
        set pin [get_pins -quiet [$inst getName]/$name]
        if {![llength $pin]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            puts "clock_report: [$inst getName]/$name has [llength $clocks] clocks"
            exit 1
        }
        dict lappend sinks "[get_name $clocks] macros" $pin
        lappend macro_pins $pin
    }
}
if {![dict size $sinks]} {
    puts "clock_report: no clock pins found"
    exit 1
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# latency and skew of each group
puts [format "%-22s %7s %9s %9s %9s %9s" group sinks "min ps" "mean ps" "max ps" "skew ps"]
set report [report_file $stage.clock.txt]
set handle [open $report w]
dict for {group pins} $sinks {
    set values [lmap pin $pins {arrival $pin}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-22s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
    puts $line
    puts $handle $line
}

# each macro against the flops on its own leaf net
puts $handle ""
foreach pin $macro_pins {
    set net [get_nets -of_objects $pin]
    set peers {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        if {$load ne $pin && [get_property $load is_register_clock]} {
            lappend peers [arrival $load]
        }
    }
    set own [arrival $pin]
    if {[llength $peers]} {
        set offset [expr {$own - [tcl::mathop::+ {*}$peers] / [llength $peers]}]
        set line [format "%-44s %8.1f ps, %+6.1f ps against %d flops on %s" [get_full_name $pin] $own $offset [llength $peers] [get_full_name $net]]
    } else {
        set line [format "%-44s %8.1f ps, no flop on %s" [get_full_name $pin] $own [get_full_name $net]]
    }
    puts $line
    puts $handle $line
}
close $handle
puts "clock_report: written to $report"
