# BIST start across a core reset, ECO on the 1.2 database

source flow/lib.tcl
source eco/sram_clock_gate/straddle.tcl
foreach name {ECO_START ECO_CONE ECO_SPEF} {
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

# The kept wires keep their extracted parasitics, equal to sign-off's.
read_spef $::env(ECO_SPEF)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_bist_start_

# note every cell of 1.2, its master, place and status
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [$block getName] from $::env(ECO_START), [array size before] cells"

# Fillers give way to the new cells and come back at the end. Incremental
# global routing follows every netlist change from here on.
remove_fillers
global_route -start_incremental

source $::env(ECO_CONE)

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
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

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# cell function without drive strength and threshold (NOR2x1_ASAP7_75t_R: NOR2)
proc cell_function {master} {
    if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-z]*)?_ASAP7} $master -> function]} {
        return $master
    }
    return $function
}

proc is_buffer {inst} {
    return [expr {[cell_function [[$inst getMaster] getName]] in {BUF HB1 HB2 HB3 HB4}}]
}

# The changed registers keep their cells, places and scan positions. The
# resynthesized netlist names them by their new reset kind
# (u_mbist.pin_sync.meta[0]$_DFF_P_ for $_SDFF_PP0_), so a register is found
# by its name without the cell kind.
proc register_base {name} {
    regsub {\$_[A-Z0-9_]+$} $name {} base
    return $base
}
set registers_by_base [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {\$_[A-Z0-9_]+$} $name]} {
        dict lappend registers_by_base [register_base $name] $inst
    }
}

proc find_register {name} {
    global block registers_by_base
    set inst [$block findInst [db_name $name]]
    if {$inst ne "NULL"} {
        return $inst
    }
    set base [register_base [db_name $name]]
    if {![dict exists $registers_by_base $base] || [llength [dict get $registers_by_base $base]] != 1} {
        error "eco: register $name is not in the database once"
    }
    return [lindex [dict get $registers_by_base $base] 0]
}

# A net and every copy of it that buffers drive form one signal. The flow
# buffers ports, resets and long nets, so the cone's signals are found as
# such classes, named by the net at their root.
proc signal_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set input [[$driver getInst] findITerm A]
        if {[$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    error "eco: buffer chain of [$net getName] longer than 32"
}

proc signal_copies {root} {
    set copies [list $root]
    set work [list $root]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set copy [[output_pin $inst] getNet]
            if {$copy ne "NULL"} {
                lappend copies $copy
                lappend work $copy
            }
        }
    }
    return $copies
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the copy of a signal with a pin nearest to a point
proc nearest_copy {root x y} {
    set best ""
    foreach net [signal_copies $root] {
        foreach iterm [$net getITerms] {
            lassign [pin_point $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# the cone's boundary nets as signals of the database
set signal [dict create]
foreach entry $cone_boundary {
    lassign $entry net kind name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco: port $name not found"
        }
        dict set signal $net [$bterm getNet]
    } else {
        set iterm [[find_register $name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: $name/$pin has no net"
        }
        dict set signal $net [$iterm getNet]
    }
}

# Take each cone cell that the database already holds, the same function on
# the same signals, and buffers as the signal they copy. Inputs of one group
# (A1 and A2, or every input of a NAND) may be swapped.
proc pin_groups {function pins} {
    set groups [dict create]
    foreach pin [lsort $pins] {
        if {[regexp {^(NAND|NOR|AND|OR|XOR|XNOR|MAJ)} $function]} {
            dict lappend groups all $pin
        } else {
            regexp {^([A-Z]+)} $pin -> letter
            dict lappend groups $letter $pin
        }
    }
    return $groups
}

proc same_inputs {function inst wanted} {
    set have [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        dict set have [[$iterm getMTerm] getName] [[signal_root $net] getName]
    }
    if {[lsort [dict keys $have]] ne [lsort [dict keys $wanted]]} {
        return 0
    }
    dict for {group pins} [pin_groups $function [dict keys $wanted]] {
        set want_roots {}
        set have_roots {}
        foreach pin $pins {
            lappend want_roots [dict get $wanted $pin]
            lappend have_roots [dict get $have $pin]
        }
        if {[lsort $want_roots] ne [lsort $have_roots]} {
            return 0
        }
    }
    return 1
}

set new_cells {}
set copied {}
set pending $cone_cells
while {[llength $pending]} {
    set progress 0
    set left {}
    foreach entry $pending {
        lassign $entry name master pins
        set function [cell_function $master]
        set output ""
        set wanted [dict create]
        set ready 1
        set from_copy 0
        dict for {pin net} $pins {
            if {$pin in {Y QN Q CON SN}} {
                set output $net
            } elseif {![dict exists $signal $net]} {
                set ready 0
            } elseif {[dict get $signal $net] eq ""} {
                set from_copy 1
            } else {
                dict set wanted $pin [[signal_root [dict get $signal $net]] getName]
            }
        }
        if {!$ready} {
            lappend left $entry
            continue
        }
        set progress 1

        # a cell behind a copied one, or with no inputs, is copied too
        if {$from_copy || ![dict size $wanted]} {
            lappend copied $entry
            dict set signal $output ""
            continue
        }
        if {$function eq "BUF"} {
            dict set signal $output [signal_root [dict get $signal [dict get $pins A]]]
            puts "eco: $name ($master) is the signal it buffers"
            continue
        }
        set match ""
        set first [lindex [dict values $wanted] 0]
        foreach net [signal_copies [$block findNet $first]] {
            foreach iterm [input_loads $net] {
                set inst [$iterm getInst]
                if {[cell_function [[$inst getMaster] getName]] ne $function} continue
                if {[same_inputs $function $inst $wanted]} {
                    lappend match [$inst getName]
                }
            }
        }
        set match [lsort -unique $match]
        if {[llength $match]} {
            set inst [$block findInst [lindex $match 0]]
            dict set signal $output [[output_pin $inst] getNet]
            puts "eco: $name ($master) is [$inst getName] ([[$inst getMaster] getName]) of the database"
        } else {
            lappend copied $entry
            dict set signal $output ""
        }
    }
    if {!$progress} {
        error "eco: cone cells [join [lmap entry $left {lindex $entry 0}] {, }] have inputs from nowhere"
    }
    set pending $left
}

# the copies are placed near the changed registers
set sum_x 0
set sum_y 0
foreach target $cone_targets {
    lassign $target kind name
    lassign [pin_point [[find_register $name] findITerm CLK]] x y
    incr sum_x $x
    incr sum_y $y
}
set target_x [expr {$sum_x / [llength $cone_targets]}]
set target_y [expr {$sum_y / [llength $cone_targets]}]

# nets of the copied cells: a new net for a copied output, the nearest copy of a kept signal
set net_map [dict create]
proc cone_net {name} {
    global block signal net_map target_x target_y
    if {[dict exists $net_map $name]} {
        return [dict get $net_map $name]
    }
    if {[dict exists $signal $name] && [dict get $signal $name] ne ""} {
        set net [nearest_copy [signal_root [dict get $signal $name]] $target_x $target_y]
    } else {
        set net [$block findNet [db_name $name]]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [db_name $name]]
        }
    }
    dict set net_map $name $net
    return $net
}

foreach entry $copied {
    lassign $entry name master pins
    if {[$block findInst [db_name $name]] ne "NULL"} {
        error "eco: cell $name exists already"
    }
    set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [cone_net $net]
    }
    lappend new_cells $inst
    puts "eco: new cell $name ($master)"
}
puts "eco: [llength $copied] of [llength $cone_cells] cone cells copied, the rest found in the database"

# move the register inputs onto the cones
set released {}
foreach target $cone_targets {
    lassign $target kind name master pins
    set register [find_register $name]
    set iterm [$register findITerm D]
    set new_net [cone_net [dict get $pins D]]
    set old_net [$iterm getNet]
    if {$old_net eq $new_net} continue
    $iterm disconnect
    $iterm connect $new_net
    if {$old_net ne "NULL"} {
        lappend released $old_net
    }
    puts "eco: [$register getName]/D moved from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}] to [$new_net getName]"
}

# Remove the logic that now drives nothing, back from the released nets
# through combinational cells and ties. Registers and macros stay.
set removed {}
set work $released
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[llength [$net getBTerms]] || [llength [input_loads $net]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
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
        $inst setLocation $target_x $target_y
        $inst setPlacementStatus PLACED
    }
}

# Repair slew, load and hold on the new nets alone: every 1.2 cell and net is
# held by dont_touch, the changed registers and their D nets aside. The hold
# margin is the 1.1 ECO's. The flag is cleared again after the repair, or
# global_connect would leave the new cells and fillers off the held supply
# nets.
set free_nets {}
set free_registers {}
foreach target $cone_targets {
    lassign $target kind name
    set register [find_register $name]
    lappend free_registers $register
    lappend free_nets [[$register findITerm D] getNet]
}
set held {}
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && ![$inst isDoNotTouch] && $inst ni $free_registers} {
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![string match ${prefix}* [$net getName]] && $net ni $free_nets && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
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

# Place the new cells in free sites with every 1.2 cell locked.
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

# the cells that changed, and the nets on them and on the moved pins
set added {}
set moved {}
set changed_nets [dict create]
foreach net $free_nets {
    dict set changed_nets [$net getName] $net
}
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

# route the changed nets again, and those that touch a pin on a gcell line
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
puts "eco: [dict size $changed_nets] nets to route again, and [dict size $straddling] that touch a pin on a gcell line or in two gcells"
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
