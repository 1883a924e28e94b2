# AHB ERROR response, ECO on the 1.0 database

source flow/lib.tcl
foreach name {ECO_START ECO_CONE ECO_CHAINS_IN ECO_SPEF} {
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

# The 1.0 wires keep their extracted parasitics, equal to sign-off's; the new
# nets have pin loads only, which a 2.5 ns hclk path easily carries.
read_spef $::env(ECO_SPEF)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_ahb_error_

# note every cell of 1.0, its master, place and status
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_cells [array size before]
puts "eco: [$block getName] from $::env(ECO_START), $start_cells cells"

# Fillers give way to the new cells and come back at the end. Incremental
# global routing follows every netlist change from here on.
remove_fillers
global_route -start_incremental

# the cones from the resynthesized netlist
source $::env(ECO_CONE)

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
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

proc driver_of {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : $driver}]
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

# The flow buffers every input port, some behind hold buffers, and the logic
# hangs behind them. New logic joins the net that the old logic reads.
proc port_logic_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: port $name not found"
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads [input_loads $net]
        if {[llength $loads] != 1} break
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]] && ![string match HB* [[$buffer getMaster] getName]]} break
        set net [[$buffer findITerm Y] getNet]
    }
    return $net
}

# create the new registers as scan flops, clocked beside the register they answer with
set scan_twin_of [dict create]
foreach {plain scan} $scan_twin {
    dict set scan_twin_of ${plain}_ASAP7_75t_$vt_primary ${scan}_ASAP7_75t_$vt_primary
}
set clock_neighbour [find_inst {u_regs.slave.hreadyout_q$_SDFF_PN1_}]
set clock_net [[$clock_neighbour findITerm CLK] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
foreach target $cone_targets {
    lassign $target kind name master pins
    if {$kind ne "register" || [$block findInst [db_name $name]] ne "NULL"} continue
    if {![dict exists $scan_twin_of $master]} {
        error "eco: register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [find_master [dict get $scan_twin_of $master]] [db_name $name]]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $scan_enable
    set output [odb::dbNet_create $block ${prefix}[dict get $pins QN]]
    [$inst findITerm QN] connect $output
    [$inst findITerm SI] connect $output
    lappend new_registers $inst
    puts "eco: new register $name ([[$inst getMaster] getName]) on clock net [$clock_net getName]"
}

# map the cone's boundary nets onto the database
set net_map [dict create]
foreach entry $cone_boundary {
    lassign $entry net kind name pin
    if {$kind eq "port"} {
        dict set net_map $net [port_logic_net $name]
    } else {
        set iterm [[find_inst $name] findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            error "eco: $name/$pin has no net"
        }
        dict set net_map $net [$iterm getNet]
    }
}

proc cone_net {name} {
    global block net_map
    if {[dict exists $net_map $name]} {
        return [dict get $net_map $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    dict set net_map $name $net
    return $net
}

# copy the cone cells
set new_cells $new_registers
foreach entry $cone_cells {
    lassign $entry name master pins
    if {[$block findInst $name] ne "NULL"} {
        error "eco: cell $name exists already"
    }
    set inst [odb::dbInst_create $block [find_master $master] $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [cone_net $net]
    }
    lappend new_cells $inst
}
puts "eco: [llength $cone_cells] cone cells copied"

# move the register inputs and the port onto the cones
set released {}
foreach target $cone_targets {
    lassign $target kind name master pins
    if {$kind eq "register"} {
        set iterm [[find_inst $name] findITerm D]
        set new_net [cone_net [dict get $pins D]]
    } else {
        set bterm [$block findBTerm $name]
        set driver [driver_of [$bterm getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "eco: output $name is not driven by its port buffer"
        }
        set iterm [[$driver getInst] findITerm A]
        set new_net [cone_net [dict get $pins net]]
    }
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $new_net
    if {$old_net ne "NULL"} {
        lappend released $old_net
    }
    puts "eco: [expr {$kind eq "register" ? "$name/D" : "port $name"}] moved from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}] to [$new_net getName]"
}

# Remove the logic that now drives nothing, back from the released nets
# through combinational cells and ties. Registers and macros stay.
set removed {}
set work $released
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[llength [$net getBTerms]] || [llength [input_loads $net]]} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {*DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master] ||
            [string match {DLL*} $master] || [[$inst getMaster] isBlock]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] ($master)"
        odb::dbInst_destroy $inst
        lappend work {*}$inputs
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells left without loads removed"
foreach entry $removed {
    puts "eco: removed $entry"
}

# Start each new cell at the mean of the pins that it connects to, a few
# rounds so that cells between new cells settle too. Clock, reset and other
# nets of more than 20 pins say nothing about the place.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $new_cells {
    set placed($inst) 0
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ([info exists placed($other_inst)] && !$placed($other_inst))} continue
                lassign [pin_point $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            set placed($inst) 1
        }
    }
}
foreach inst $new_cells {
    if {!$placed($inst)} {
        error "eco: [$inst getName] connects to nothing placed"
    }
}

# Stitch each new register into the chain after the nearest flop of its clock
# domain, and write the chain description again.
proc read_chains {file} {
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    return $lines
}
set chain_lines [read_chains $::env(ECO_CHAINS_IN)]
foreach inst $new_registers {
    lassign [pin_point [$inst findITerm CLK]] x y
    set best ""
    set best_distance 0
    set chain ""
    foreach line $chain_lines {
        if {[regexp {^chain (\d+) } $line -> chain]} continue
        if {![regexp {^\s+(\d+) inv hclk (\S+)$} $line -> position name]} continue
        set other [$block findInst $name]
        if {$other eq "NULL"} {
            error "eco: chain flop $name not in the database"
        }
        lassign [pin_point [$other findITerm CLK]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            lassign [list $other $distance $chain $position] best best_distance best_chain best_position
        }
    }
    if {$best eq ""} {
        error "eco: no hclk flop in the chains"
    }

    # the successor's scan input hangs on the predecessor's QN, perhaps behind hold buffers
    set qn_net [[$best findITerm QN] getNet]
    set at [lsearch -exact $chain_lines "  $best_position inv hclk [$best getName]"]
    if {$at < 0} {
        error "eco: [$best getName] not found in the chain description"
    }
    set next_line [lindex $chain_lines [expr {$at + 1}]]
    if {[regexp {^\s+\d+ inv \S+ (\S+)$} $next_line -> next_name]} {
        set next_pin [[$block findInst $next_name] findITerm SI]
    } elseif {[regexp {^\s+lockup \S+ (\S+)$} $next_line -> next_name]} {
        set next_pin [[$block findInst $next_name] findITerm D]
    } else {
        error "eco: chain $best_chain ends after [$best getName]; a new last flop is not handled"
    }
    set net [$next_pin getNet]
    set load $next_pin
    for {set depth 0} {$net ne $qn_net} {incr depth} {
        set driver [driver_of $net]
        if {$depth > 16 || $driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]] && ![string match {HB*} [[[$driver getInst] getMaster] getName]]} {
            error "eco: scan input of $next_name does not reach [$best getName]/QN through buffers"
        }
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
    }
    set own_qn [[$inst findITerm QN] getNet]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $qn_net
    $load disconnect
    $load connect $own_qn
    puts [format "eco: %s stitched into chain %d after %s (%.1f um away), before %s" \
        [$inst getName] $best_chain [$best getName] [expr {double($best_distance) / $dbu}] $next_name]

    # insert the flop in the description and renumber its chain
    set lines {}
    set current ""
    foreach line $chain_lines {
        if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+) lockups (\d+) parity (\d+) domains (\S+)$} $line -> current in out length lockups parity domains]} {
            if {$current == $best_chain} {
                set line "chain $current $in $out length [expr {$length + 1}] lockups $lockups parity [expr {($length + 1) % 2}] domains $domains"
            }
            set count 0
        } elseif {[regexp {^\s+(\d+) inv (\S+) (\S+)$} $line -> position domain name] && $current == $best_chain} {
            incr count
            set line "  $count inv $domain $name"
            if {$name eq [$best getName]} {
                lappend lines $line
                incr count
                set line "  $count inv hclk [$inst getName]"
            }
        }
        lappend lines $line
    }
    set chain_lines $lines
}
set chains_out $build_dir/scan_chains.txt
set handle [open $chains_out w]
puts $handle "# Scan chains of $design, from $::env(ECO_CHAINS_IN) with the ECO's new flops stitched by eco/ahb_error/eco.tcl; do not edit"
foreach line [lrange $chain_lines 1 end] {
    puts $handle $line
}
close $handle
puts "eco: chain description in $chains_out"

# Repair slew, load and hold on the new nets alone: every 1.0 cell and net is
# held by dont_touch. The hold margin is the 1.0 ECO round's (runs/margins.rst).
# The flag is cleared again after the repair, or global_connect would leave
# the new cells and fillers off the held supply nets.
set held {}
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && ![$inst isDoNotTouch]} {
        lappend held $inst
    }
}
foreach target $cone_targets {
    lassign $target kind name
    if {$kind eq "register"} {
        set held [lsearch -all -inline -not -exact $held [find_inst $name]]
    }
}
foreach net [$block getNets] {
    if {![string match ${prefix}* [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        lappend held $net
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
report_slack "after the cone copy"
repair_electrical
set hold_margin 7
repair_hold
report_slack "after repair"
foreach object $held {
    $object setDoNotTouch 0
}

# Place the new cells in free sites with every 1.0 cell locked.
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

# This check repeats the 1.0 ECO round's (flow/eco.tcl), which stays as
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
