# Hold into the gated macros, a scripted stage on the routed 1.2 ECO database
#
# A gate puts the clock of its macro pin a few ps later or earlier than the
# 1.1 buffer did, so the hold slack of the paths into the macro moves by as
# much. This stage reads the routed ECO database with its own extracted wires
# at the fast corner alone (one corner a session, as sign-off times it), and
# puts one delay cell at each macro input whose hold slack lies below
# HOLD_TARGET_PS. The macros' clocks, the gates and every other cell stay as
# they are (LOCKED around detailed placement); only the new cells' nets and
# the nets that straddle a gcell line over their own pins are routed again.

source flow/lib.tcl
source eco/sram_clock_gate/straddle.tcl
foreach name {HOLD_START HOLD_SPEF HOLD_TARGET_PS HOLD_MAX_CELLS} {
    if {![info exists ::env($name)]} {
        error "hold: $name is not set"
    }
}
set target $::env(HOLD_TARGET_PS)
set max_cells $::env(HOLD_MAX_CELLS)

read_libraries fast
read_db $::env(HOLD_START)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_parasitics
apply_dont_use
read_spef $::env(HOLD_SPEF)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set before([$inst getName]) 1
}

# worst hold slack (ps) at one pin, or "" where no path ends
proc hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# the macro inputs below the target, worst first
set low {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in $macro_clock_pins} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [hold_slack $pin]
        if {$slack ne "" && $slack < $target} {
            lappend low [list $slack $iterm]
        }
    }
}
set low [lsort -real -index 0 $low]
puts "hold: [llength $low] macro inputs below $target ps at the fast corner"
if {[llength $low] > $max_cells} {
    error "hold: [llength $low] macro inputs need a delay cell, more than the $max_cells that the goals leave"
}

remove_fillers
global_route -start_incremental

# One delay cell ahead of each pin, on the pin's side of its net, so that the
# net's other loads keep their timing. The smallest hold cell of the flow's
# list that lifts the pin 3 ps over the target, with the wire still to come.
set added {}
set changed_nets [dict create]
set index 0
foreach entry $low {
    lassign $entry slack iterm
    set macro [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set name hold_macro_$index
    incr index
    set cell ""
    foreach size $hold_cells {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt_primary]
        if {$master eq "NULL"} {
            error "hold: no cell ${size}_ASAP7_75t_$vt_primary"
        }
        if {$cell eq ""} {
            set cell [odb::dbInst_create $block $master $name]
            set new_net [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $new_net
            $iterm connect $new_net
            set box [$iterm getBBox]
            $cell setLocation [expr {[$box xMin] - [[$cell getMaster] getWidth]}] [$box yMin]
            $cell setPlacementStatus PLACED
        } else {
            $cell swapMaster $master
        }
        set after [hold_slack [get_pins $macro/$pin_name]]
        if {$after >= $target + 3} break
    }
    lappend added $name
    dict set changed_nets [$net getName] $net
    dict set changed_nets [$new_net getName] $new_net
    puts [format "hold: %s/%s %.2f ps, %s (%s) ahead of it, %.2f ps with pin loads only" $macro $pin_name $slack \
        $name [[$cell getMaster] getName] $after]
}

# Place the new cells in free sites with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst [$inst getLocation]]
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst location
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
        error "hold: [$inst getName] moved in detailed placement"
    }
}
foreach name $added {
    set inst [$block findInst $name]
    puts [format "hold: %s at (%.3f, %.3f)" $name {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]]
}
puts "hold: [llength $added] cells added, 0 removed"

# route the changed nets again, and the nets that straddle a gcell line
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set straddling [straddling_nets $block]
dict for {name net} $straddling {
    if {![dict exists $changed_nets $name]} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "hold: [dict size $changed_nets] nets to route again, and [dict size $straddling] that touch a pin on a gcell line or in two gcells"
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations -output_drc [report_file hold.drc.rpt] -verbose 1
puts "hold: [detailed_route_num_drvs] violations after detailed route"
if {![design_is_routed]} {
    error "hold: nets left unrouted"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_6_hold
