# Clock insertion delay and skew

source flow/lib.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_cts.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
puts "clock_report: $database, $mode mode, $corner corner"
if {![file exists $database]} {
    puts "clock_report: $database not found"
    exit 1
}

read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_parasitics
set stage [file rootname [file tail $database]]

# collect every register clock pin and every macro clock pin by clock
set block [ord::get_db_block]
set sinks {}
set unclocked {}
set macro_pins {}
set flop_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
        continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    dict lappend sinks "[get_name $clocks] flops" $pin
    dict set flop_clock_pins [get_full_name [$pin instance]] $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $macro_clock_pins {
        set pin [get_pins -quiet [$inst getName]/$name]
        if {![llength $pin]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            lappend unclocked "[$inst getName]/$name ([llength $clocks] clocks)"
            continue
        }
        dict lappend sinks "[get_name $clocks] macros" $pin
        lappend macro_pins $pin
    }
}
if {[llength $unclocked]} {
    puts "clock_report: [llength $unclocked] clock pins without exactly one clock, first [lindex $unclocked 0]"
    exit 1
}
if {![dict size $sinks]} {
    puts "clock_report: no clock pins found"
    exit 1
}
if {![dict exists $sinks "clk_core flops"]} {
    puts "clock_report: no clk_core flop found"
    exit 1
}

# A sink on the port's own net means that no tree was built, and its
# arrival is no insertion delay.
set on_port 0
dict for {group pins} $sinks {
    foreach pin $pins {
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
            incr on_port
        }
    }
}
if {$on_port} {
    puts "clock_report: $on_port clock pins hang on a clock port's net, so $database has no clock tree"
    exit 1
}

# find the regions from the core outline and the macro rows
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc macro_box {master pattern count} {
    global block dbu
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != $count} {
        puts "clock_report: expected $count $master instances matching $pattern, found [llength $boxes]"
        exit 1
    }
    set edges {}
    foreach side {0 1} {
        lappend edges [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box $side}]] / double($dbu)}]
    }
    foreach side {2 3} {
        lappend edges [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box $side}]] / double($dbu)}]
    }
    return $edges
}
lassign [macro_box fakeregfile_128x64 {u_reorder_mem_l[0-2]_(lo|hi)[./]u_macro$} 6] reorder_lx reorder_ly reorder_ux reorder_uy
lassign [macro_box fakeram_256x128 {u_jitter_mem_s[0-3]_(a|b)[./]u_macro$} 8] jitter_lx jitter_ly jitter_ux jitter_uy
lassign [macro_box fakeram7_128x64 {u_sdp_store_s[0-3][./]u_macro$} 4] sdp_lx sdp_ly sdp_ux sdp_uy

# The reorder row and the SDP column reach one macro channel beyond their
# macros, where their collar flops sit. The regions tile the core, so a flop
# in none or in two of them means that the macro arrangement has changed.
set west_ux [expr {$core_lx + $west_band}]
set reorder_edge [expr {$reorder_ly - $macro_channel}]
set sdp_east [expr {$sdp_ux + $macro_channel}]
set sdp_north [expr {$sdp_uy + $macro_channel}]
set regions [list \
    "west band" [list [list $core_lx $core_ly $west_ux $core_uy]] \
    "reorder row" [list [list $west_ux $reorder_edge $reorder_ux $core_uy]] \
    "merge and strip" [list [list $sdp_east $core_ly $jitter_lx $sdp_north] [list $west_ux $sdp_north $jitter_lx $reorder_edge]] \
    "SDP column" [list [list $west_ux $core_ly $sdp_east $sdp_north]] \
    "jitter block" [list [list $jitter_lx $core_ly $core_ux $jitter_uy]] \
    "north-east" [list [list $reorder_ux $jitter_uy $core_ux $core_uy]] \
    "centre (remainder)" [list [list $jitter_lx $jitter_uy $reorder_ux $reorder_edge]]]

# sort the clk_core flops into the regions
set members {}
set misplaced {}
foreach pin [dict get $sinks "clk_core flops"] {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set found {}
    foreach {name rectangles} $regions {
        foreach rectangle $rectangles {
            lassign $rectangle lx ly ux uy
            if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
                lappend found $name
            }
        }
    }
    if {[llength $found] != 1} {
        lappend misplaced [format "%s at %.2f %.2f um (%d regions)" [get_full_name $pin] $x $y [llength $found]]
        continue
    }
    dict lappend members [lindex $found 0] $pin
}
if {[llength $misplaced]} {
    puts "clock_report: [llength $misplaced] clk_core flops not in exactly one region, first [lindex $misplaced 0]"
    exit 1
}
puts "clock_report: [llength [dict get $sinks {clk_core flops}]] clk_core flops sorted into [expr {[llength $regions] / 2}] regions"

# list the port interfaces and their clocks as the SDC groups them
set interfaces {
    "lane ingress" clk_core {lane0_* lane1_* lane2_*}
    "stream egress" clk_core {strm_*}
    "audio egress" clk_core {aud0_* aud1_* aud2_* aud3_*}
    "SDP egress" clk_core {sdp_*}
    AHB hclk {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp}
    test clk_core {mbist_done mbist_fail scan_in* scan_out*}
}
# The clocks, the asynchronous inputs and the static test pins have no port
# register to judge.
set unjudged_ports {clk_core hclk rst_core_n mbist_start test_mode scan_en mbist_en}

# sort every signal port into one interface
set interface_ports {}
set unsorted {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $unjudged_ports} continue
    set found {}
    foreach {interface clock patterns} $interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $interface
                break
            }
        }
    }
    if {[llength $found] != 1} {
        lappend unsorted "$name ([llength $found] interfaces)"
        continue
    }
    dict lappend interface_ports [lindex $found 0] $bterm
}
if {[llength $unsorted]} {
    puts "clock_report: [llength $unsorted] ports not in exactly one interface, first [lindex $unsorted 0]"
    exit 1
}

# ASAP7 flops have only a QN output, so every output register drives its
# port through an inverter. Inverters count as buffers here.
proc is_repeater {inst} {
    set cell [get_property $inst liberty_cell]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc first_registers {net} {
    global flop_clock_pins
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $flop_clock_pins $name]} {
            lappend found $name
        } elseif {[is_repeater $inst]} {
            lappend found {*}[first_registers [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]]
        }
    }
    return $found
}

proc last_registers {net} {
    global flop_clock_pins
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $flop_clock_pins $name]} {
            lappend found $name
        } elseif {[is_repeater $inst]} {
            lappend found {*}[last_registers [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]]
        }
    }
    return $found
}

# trace the port registers of each interface
set port_registers {}
set port_counts {}
set notes {}
foreach {interface clock patterns} $interfaces {
    if {![dict exists $interface_ports $interface]} {
        puts "clock_report: no port matches the $interface interface"
        exit 1
    }
    set registers {}
    set direct 0
    set other_clock {}
    set bterms [dict get $interface_ports $interface]
    foreach bterm $bterms {
        set db_net [$bterm getNet]
        if {$db_net eq "NULL"} continue
        set net [get_nets [$db_net getName]]
        if {[$bterm getIoType] eq "INPUT"} {
            set reached [first_registers $net]
        } else {
            set reached [last_registers $net]
        }
        if {[llength $reached]} {
            incr direct
        }
        foreach name $reached {
            set pin [dict get $flop_clock_pins $name]
            set own_clock [get_name [get_property $pin clocks]]
            if {$own_clock ne $clock} {
                dict set other_clock $name $own_clock
            } else {
                dict set registers $name $pin
            }
        }
    }
    if {![dict size $registers]} {
        puts "clock_report: no $clock register found on the $interface ports"
        exit 1
    }
    # Registers of the other clock sit behind a crossing (hresetn into the
    # clk_core reset synchronizer, a scan chain that starts in hclk), so they
    # are listed and left out.
    dict for {name own_clock} $other_clock {
        lappend notes "$interface: $name is clocked by $own_clock, left out"
    }
    dict set port_registers $interface $registers
    dict set port_counts $interface [list [llength $bterms] $direct]
}

source flow/parasitics.tcl
set wires [load_parasitics]
puts "clock_report: wires from $wires"

# Each pin counts midway between its early and late arrival, as the port
# budgets' mean arrival does, because the late arrival alone carries the
# late derate of the whole tree.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6 || $early > $late} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread_line {label pins} {
    set values [lmap pin $pins {arrival $pin}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [format "%-22s %7d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]]
}

# latency and skew of each group
set header [format "%-22s %7s %9s %9s %9s %9s" group sinks "min ps" "mean ps" "max ps" "skew ps"]
puts $header
set report [report_file $stage.$mode.$corner.clock.txt]
set handle [open $report w]
puts $handle "# clock insertion delay, midway between early and late arrival, generated by scripts/clock_report.tcl"
puts $handle "# $database, $mode mode, $corner corner, $wires wires"
set clock_mean {}
dict for {group pins} $sinks {
    lassign [spread_line $group $pins] mean line
    if {[lindex $group 1] eq "flops"} {
        dict set clock_mean [lindex $group 0] $mean
    }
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

# report latency and skew by region
puts ""
puts $handle ""
puts $handle "# clk_core flops by floorplan region, x and y in um"
foreach {name rectangles} $regions {
    foreach rectangle $rectangles {
        lassign $rectangle lx ly ux uy
        puts $handle [format "# %-20s x %7.2f to %7.2f, y %7.2f to %7.2f" $name $lx $ux $ly $uy]
    }
}
set header [format "%-22s %7s %9s %9s %9s %9s" region sinks "min ps" "mean ps" "max ps" "skew ps"]
puts $header
puts $handle $header
foreach {name rectangles} $regions {
    if {[dict exists $members $name]} {
        set line [lindex [spread_line $name [dict get $members $name]] 1]
    } else {
        set line [format "%-22s %7d" $name 0]
    }
    puts $line
    puts $handle $line
}

# Every port register must lie within this share of its clock's period from
# the clock's mean arrival. CHECK_PORT_PERCENT replaces the 5% with a
# tighter share, to see the check fail.
set port_percent [expr {[info exists ::env(CHECK_PORT_PERCENT)] ? $::env(CHECK_PORT_PERCENT) : 5.0}]

# compare each interface's port registers with its clock's mean
puts ""
puts $handle ""
puts $handle "# registers that a port reaches, or that drive a port, through buffers and inverters only"
set header [format "%-14s %-8s %5s %6s %5s %9s %9s %9s %9s %8s  %s" interface clock ports direct regs "min ps" "mean ps" "max ps" "worst ps" "limit" result]
puts $header
puts $handle $header
set over {}
foreach {interface clock patterns} $interfaces {
    set mean [dict get $clock_mean $clock]
    set limit [expr {$port_percent / 100.0 * [get_property [get_clocks $clock] period]}]
    set values {}
    set worst 0.0
    set worst_pin ""
    dict for {name pin} [dict get $port_registers $interface] {
        set value [arrival $pin]
        lappend values $value
        if {$worst_pin eq "" || abs($value - $mean) > abs($worst)} {
            set worst [expr {$value - $mean}]
            set worst_pin $pin
        }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {abs($worst) <= $limit} {
        set result within
    } else {
        set result over
        lappend over [format "%s %+.1f ps at %s (limit %.1f ps)" $interface $worst [get_full_name $worst_pin] $limit]
    }
    lassign [dict get $port_counts $interface] ports direct
    set line [format "%-14s %-8s %5d %6d %5d %9.1f %9.1f %9.1f %+9.1f %8.1f  %s" $interface $clock $ports $direct [llength $values] \
        $low $average $high $worst $limit $result]
    puts $line
    puts $handle $line
    lappend notes [format "%s: worst %s at %.1f ps, %s mean %.1f ps" $interface [get_full_name $worst_pin] [expr {$mean + $worst}] $clock $mean]
}
foreach note $notes {
    puts $note
    puts $handle "# $note"
}
close $handle
puts "clock_report: written to $report"

if {[llength $over]} {
    puts "clock_report: [llength $over] interfaces have port registers more than [format %g $port_percent]% of the period from the clock mean, first [lindex $over 0]"
    exit 1
}
