# Gate sizes trimmed on the routed ECO
#
# Measures each macro clock pin on the extracted wires of the routed ECO
# against 1.1's, and where a pin moved more than the bound, tries the other
# gate sizes in the gate's own site, keeps the best, and routes the nets of
# the changed gates again.

source flow/lib.tcl
foreach name {TRIM_DB TRIM_SPEF TRIM_BASE TRIM_BOUND_PS} {
    if {![info exists ::env($name)]} {
        error "trim: $name is not set"
    }
}
read_libraries
read_db $::env(TRIM_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics
apply_dont_use
read_spef $::env(TRIM_SPEF)
read_constraints constraints/func.sdc
source $::env(TRIM_BASE)

set block [ord::get_db_block]
set db [ord::get_db]
set bound $::env(TRIM_BOUND_PS)

# The early arrival over both corners is FF's, the late one SS's.
proc change {pin} {
    global base
    lassign $base($pin) early late
    return [list [expr {[get_property [get_pins $pin] arrival_min_rise] - $early}] [expr {[get_property [get_pins $pin] arrival_max_rise] - $late}]]
}

proc worst_change {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach value [change $pin] {
            set worst [expr {max($worst, abs($value))}]
        }
    }
    return $worst
}

# the gate of each macro clock pin, by macro
set gates [dict create]
foreach pin [array names base] {
    lassign [split $pin /] macro name
    set driver [[[[$block findInst $macro] findITerm $name] getNet] getFirstOutput]
    dict lappend gates $macro [list $pin [$driver getInst]]
}

remove_fillers
global_route -start_incremental

# another size in the same site where a macro's pins moved too far
set sizes {}
foreach vt {L R SL} {
    foreach size {ICGx2 ICGx3 ICGx4 ICGx5 ICGx2p67DC ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC} {
        lappend sizes ${size}_ASAP7_75t_$vt
    }
}
set changed {}
foreach macro [lsort [dict keys $gates]] {
    set entries [dict get $gates $macro]
    set pins [lmap entry $entries {lindex $entry 0}]
    set insts [lmap entry $entries {lindex $entry 1}]
    set before [worst_change $pins]
    if {$before <= $bound} continue
    set start [[[lindex $insts 0] getMaster] getName]
    set best $start
    set best_worst $before
    foreach size $sizes {
        foreach inst $insts {
            $inst swapMaster [$db findMaster $size]
        }
        if {[catch {check_placement} message]} continue
        set worst [worst_change $pins]
        if {$worst < $best_worst} {
            set best $size
            set best_worst $worst
        }
    }
    foreach inst $insts {
        $inst swapMaster [$db findMaster $best]
    }
    puts [format "trim: %s %s (%.1f ps worst change) to %s (%.1f ps)" $macro $start $before $best $best_worst]
    if {$best ne $start} {
        lappend changed {*}$insts
    }
}

# route the nets of the changed gates again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "trim: [llength $changed] gates resized, [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations -output_drc [report_file trim.drc.rpt] -verbose 1
puts "trim: [detailed_route_num_drvs] violations after detailed route"
if {![design_is_routed]} {
    error "trim: nets left unrouted"
}

# fill again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_6_trim
