# ECO round on the routed database

source flow/lib.tcl

# The round times the database's own extraction, written by
# flow/eco_extract.tcl and equal to sign-off's (runs/correlation.rst), and
# reads the SDC again on those wires so that the port budgets count from the
# right register.
read_libraries
read_db [stage_db 5_3_fill]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_parasitics
apply_dont_use
read_spef $build_dir/5_3_fill.spef
read_constraints
report_slack "before the ECO"

# note where every cell stands, to find the nets that change
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Slew and load first, then setup at the slow corner and hold at both. The
# wires are sign-off's, so each margin (ps) is the block's own sign-off margin
# (10 setup, 5 hold) and what the new routes of the round can change (5 and 2,
# runs/margins.rst).
repair_electrical
set eco_setup_margin 15
repair_setup $eco_setup_margin
set hold_margin 7
repair_hold

# Only new and resized cells may move: the rest are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are removed, so that
# the router connects them afresh.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets on changed cells to route again"

# With no cell changed, the routed database stands as it was: fill again
# and save it without a new route.
if {![dict size $changed]} {
    puts "eco: no cell changed; the routes are kept and not routed again"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    save_stage 5_4_eco
    exit
}

# Kept wires that the last detailed route split at a worker edge can end on a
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

# the layers come from set_routing_layers
detailed_route -droute_end_iter $route_iterations -output_drc [report_file 5_4_eco.drc.rpt] -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed route"
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

# fill again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_4_eco
