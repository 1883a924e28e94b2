# Clock gates on the macro clock pins, ECO on the 1.1 database

source flow/lib.tcl
foreach name {ECO_START ECO_SPEF ECO_GATES ECO_SIZES} {
    if {![info exists ::env($name)]} {
        error "eco: $name is not set"
    }
}
read_libraries
read_db $::env(ECO_START)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_parasitics
apply_dont_use

# The 1.1 wires keep their extracted parasitics; the new clock nets are a few
# um long and carry pin loads only.
read_spef $::env(ECO_SPEF)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# note every cell of 1.1, its master, place and status
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [$block getName] from $::env(ECO_START), [array size before] cells"

# gates of the patched netlist and their sizes
source $::env(ECO_GATES)
source $::env(ECO_SIZES)
puts "eco: [llength $gate_list] macro clock gates"

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name not in the database"
    }
    return $inst
}

proc find_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: cell master $name not found"
    }
    return $master
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc electrical_violations {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set report [utl::redirectStringEnd]
    return [regexp -all {\(VIOLATED\)} $report]
}
set violations_before [electrical_violations]

# note the 1.1 clock arrival at each macro clock pin
foreach entry $gate_list {
    lassign $entry macro pin
    set pin_name $macro/$pin
    set arrival_before($pin_name) [list [get_property [get_pins $pin_name] arrival_min_rise] [get_property [get_pins $pin_name] arrival_max_rise]]
}

# Fillers give way to the new cells and come back at the end. Incremental
# global routing follows every netlist change from here on.
remove_fillers
global_route -start_incremental

# test inputs of the 1.1 clock gates
set test_inputs {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
        lappend test_inputs [list {*}[$inst getLocation] $net]
    }
}

# put one gate a pin at its trial site beside the macro's clock buffer, on the buffer's input
set buffers [dict create]
set new_cells {}
set new_clock_nets {}
set logic_nets [dict create]
foreach entry $gate_list {
    lassign $entry macro pin gate enable gated_clock
    set macro_inst [find_inst $macro]
    set clock_pin [$macro_inst findITerm $pin]
    set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match clkbuf_macro_* [$buffer getName]]} {
        error "eco: $macro/$pin is clocked by [$buffer getName], not by its macro clock buffer"
    }
    set tap [[$buffer findITerm A] getNet]
    set enable_net [[$macro_inst findITerm $enable] getNet]
    if {$enable_net eq "NULL"} {
        error "eco: $macro/$enable has no net"
    }
    lassign [$buffer getLocation] x y

    set best ""
    foreach candidate $test_inputs {
        lassign $candidate other_x other_y net
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    set inst [odb::dbInst_create $block [find_master [dict get $gate_master $macro/$pin]] $gate]
    $inst setLocation {*}[dict get $gate_site $gate]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $tap
    [$inst findITerm ENA] connect $enable_net
    [$inst findITerm SE] connect $best
    set net [odb::dbNet_create $block $gated_clock]
    $net setSigType CLOCK
    [$inst findITerm GCLK] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    dict set buffers [$buffer getName] $buffer
    dict set logic_nets [$enable_net getName] $enable_net
    dict set logic_nets [$best getName] $best
    lappend new_cells $inst
    lappend new_clock_nets $net
    puts [format "eco: %s/%s gated by %s (%s) from %s, enable %s, test input %s (%.1f um away)" $macro $pin $gate \
        [[$inst getMaster] getName] [$tap getName] [$enable_net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# remove the macro clock buffers, which drive nothing now
set removed {}
dict for {name buffer} $buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [input_loads $net]] || [llength [$net getBTerms]]} {
        error "eco: $name still drives [llength [input_loads $net]] pins"
    }
    lappend removed "$name ([[$buffer getMaster] getName])"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] macro clock buffers removed"
foreach entry $removed {
    puts "eco: removed $entry"
}

# The enable and test nets each gain one gate input, about 0.6 fF, and need
# no repair. repair_design would buffer the enable nets ahead of the macro
# pins, which stay untouched, so the nets are only checked after placement.
report_slack "after the gates"

# Place the new cells in free sites with every 1.1 cell locked.
set locked {}
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# arrival at each macro clock pin against 1.1, pin loads on the new nets
foreach entry $gate_list {
    lassign $entry macro pin gate
    set pin_name $macro/$pin
    lassign $arrival_before($pin_name) early late
    set inst [find_inst $gate]
    puts [format "eco: %s arrives %+.1f ps early (FF), %+.1f ps late (SS) against 1.1, %s at (%.3f, %.3f)" $pin_name \
        [expr {[get_property [get_pins $pin_name] arrival_min_rise] - $early}] [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $late}] \
        [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]]
}

# no new slew, load or fanout violation
set violations_after [electrical_violations]
puts "eco: $violations_after slew, load and fanout violations, $violations_before before the gates"
if {$violations_after > $violations_before} {
    error "eco: the gates added [expr {$violations_after - $violations_before}] slew, load or fanout violations"
}
report_slack "after placement"

# the cells that changed, and the nets on them
set added {}
set moved {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend added $name
    } elseif {[lrange $before($name) 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    } else {
        lappend moved $name
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved or resized"
foreach name $moved {
    puts "eco: moved or resized $name"
}

# route the changed nets again
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed_nets] nets to route again"

# This check repeats the 1.1 ECO's (eco/ahb_error/eco.tcl), which stays as
# released. Kept wires that the last detailed route split at a worker edge can end on a
# gcell line over one of their own pins. detailed_route then gives the pin to
# the worker beyond the line, which holds none of its access points, and stops
# with DRT-1231. Nets that touch a pin on a gcell line, or in two gcells, are
# routed again as well.
set gcell_grid [$block getGCellGrid]
set lines_x [$gcell_grid getGridX]
set lines_y [$gcell_grid getGridY]
set decoder [odb::dbWireDecoder]
set straddling {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

    # list the route points by layer, a via's point on both of its layers
    set points {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            dict lappend points [[$decoder getLayer] getName] [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            dict lappend points [[$decoder getLayer] getName] [list $x $y]
        }
    }

    # collect the pin shapes of each cell, macro and port pin
    set pins {}
    foreach iterm [$net getITerms] {
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins $shapes
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins $shapes
    }

    # find the gcells of the route points on each pin
    foreach shapes $pins {
        set cells {}
        foreach shape $shapes {
            lassign $shape layer x_min y_min x_max y_max
            if {![dict exists $points $layer]} continue
            foreach point [dict get $points $layer] {
                lassign $point x y
                if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} continue
                set column [lsearch -sorted -integer -bisect $lines_x $x]
                set row [lsearch -sorted -integer -bisect $lines_y $y]
                if {[lindex $lines_x $column] == $x || [lindex $lines_y $row] == $y} {
                    lappend cells line
                }
                lappend cells [list $column $row]
            }
        }
        if {[llength [lsort -unique $cells]] > 1} {
            dict set straddling [$net getName] $net
            break
        }
    }
}
dict for {name net} $straddling {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $straddling] more nets touch a pin on a gcell line or in two gcells"
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations -output_drc [report_file eco.drc.rpt] -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed route"
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

# fill again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_5_eco
