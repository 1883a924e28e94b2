# Floorplan and scan check

set setup [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/setup.tcl"}]
source $setup
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_3_place.odb"}]
puts "check_floorplan: $database against $setup"
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
source scripts/check_lib.tcl

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc property {name} {
    global block
    set found [odb::dbDoubleProperty_find $block $name]
    if {$found eq "NULL"} {
        error "the database has no $name property; was it made by flow/floorplan.tcl?"
    }
    return [$found getValue]
}

# utilization: the outline comes from the synthesized area, within 0.5 points
# of the target after snapping. Placement adds taps, scan and repair cells, which
# may take it up by at most 12 points. Fillers and decaps are not counted.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area [property flow_cell_area_um2]
set macro_area [property flow_macro_area_um2]
set planned [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict "utilization at floorplan" [expr {abs($planned - 100 * $utilization) <= 0.5}] \
    [format "%.2f%% from %.1f um2 of cells and %.1f um2 of macros, target %.0f%% within 0.5" $planned $cell_area $macro_area [expr {100 * $utilization}]]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $placed_area / $core_area}]
verdict "utilization as placed" [expr {$placed <= 100 * $utilization + 12}] \
    [format "%.2f%% with taps, scan and repair cells, at most %.0f%%" $placed [expr {100 * $utilization + 12}]]

# outline
set ratio [expr {double([$core dy]) / [$core dx]}]
verdict "core aspect" [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] [format "height/width %.4f, target %.2f within 1%%" $ratio $aspect]

# macros: orientation, core edges and channels
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict "macro count" [expr {[llength $macros] == 18}] "[llength $macros] macros, 18 expected"

# Every kit macro here has its pins on the west edge of the master.
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0 { return west }
        MY { return east }
        default { return other }
    }
}

set bad_orient {}
foreach inst $macros {
    if {[pin_side $inst] eq "other"} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
}
verdict "macro orientation" [expr {![llength $bad_orient]}] \
    [expr {[llength $bad_orient] ? "pins not on a side edge: [lrange $bad_orient 0 3]" : "every macro R0 or MY, pins on a side edge"}]

set channel [expr {round($macro_channel * $dbu)}]
set stack_gap [expr {round($macro_stack_gap * $dbu)}]
# place_macro snaps each origin to the placement grid
set snap_allowance [expr {round(0.05 * $dbu)}]
set edge_misses {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach {side gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap != 0 && $gap < $channel} {
            lappend edge_misses "[$inst getName] [format %.3f [um $gap]] um from the $side edge"
        }
    }
}
verdict "macros from core edges" [expr {![llength $edge_misses]}] \
    [expr {[llength $edge_misses] ? [join [lrange $edge_misses 0 3] {, }] : "each flush or at least $macro_channel um away"}]

# Side by side, macros either abut on pin-free edges or leave a channel of at
# least 14 um. Stacked, they stand the stack gap apart or leave a channel.
set channel_misses {}
set pin_channels 0
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {$first eq $second} continue
        set b [$second getBBox]
        set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
            set gap [expr {[$b xMin] - [$a xMax]}]
            set nearer 1
            foreach other $macros {
                set c [$other getBBox]
                if {$other ne $first && $other ne $second && [$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] &&
                    min([$a yMax], [$c yMax]) > max([$a yMin], [$c yMin])} {
                    set nearer 0
                }
            }
            if {!$nearer} continue
            set pins [expr {[pin_side $first] eq "east" || [pin_side $second] eq "west"}]
            if {$gap == 0 && $pins} {
                lappend channel_misses "[$first getName] abuts [$second getName] on a pin edge"
            } elseif {$gap != 0 && $gap < $channel} {
                lappend channel_misses "[$first getName] to [$second getName] [format %.3f [um $gap]] um"
            } elseif {$pins && [pin_side $first] eq "east" && [pin_side $second] eq "west"} {
                incr pin_channels
            }
        }
        if {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
            set gap [expr {[$b yMin] - [$a yMax]}]
            if {$gap < $channel && $gap < $stack_gap - $snap_allowance} {
                lappend channel_misses "[$first getName] to [$second getName] [format %.3f [um $gap]] um vertically"
            }
        }
    }
}
verdict "channels between macros" [expr {![llength $channel_misses]}] \
    [expr {[llength $channel_misses] ? [join [lrange $channel_misses 0 3] {, }] : "$pin_channels shared pin channels, every gap 0, about $macro_stack_gap um stacked, or at least $macro_channel um"}]
verdict "shared pin channels" [expr {$pin_channels == 7}] "$pin_channels pairs face one channel, 7 expected (3 reorder, 4 jitter)"

# pins: sides and fabric order
set west_groups {lane0_ lane1_ lane2_ strm_ aud0_ aud1_ aud2_ aud3_ sdp_}
set west {}
set side_misses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        lappend side_misses "$name has no pin"
        continue
    }
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set group ""
    foreach prefix $west_groups {
        if {[string match ${prefix}* $name]} {
            set group $prefix
        }
    }
    if {$group ne ""} {
        if {[$box xMin] != [$die xMin] || [$layer getName] ni $west_pin_layers} {
            lappend side_misses "$name not on the west edge on [join $west_pin_layers /]"
        }
        lappend west [list [expr {-[$box yMin]}] [lsearch $west_groups $group] $name]
    } elseif {[$box yMax] != [$die yMax] || [$layer getName] ni $north_pin_layers} {
        lappend side_misses "$name not on the north edge on [join $north_pin_layers /]"
    }
}
verdict "pin sides" [expr {![llength $side_misses]}] \
    [expr {[llength $side_misses] ? [join [lrange $side_misses 0 3] {, }] : "[llength $west] west, the rest north, none east or south"}]
set order_misses {}
set last 0
foreach entry [lsort -integer -index 0 $west] {
    lassign $entry position group name
    if {$group < $last} {
        lappend order_misses "$name after [lindex $west_groups $last]*"
    }
    set last [expr {max($last, $group)}]
}
verdict "west pin order" [expr {![llength $order_misses]}] \
    [expr {[llength $order_misses] ? [join [lrange $order_misses 0 3] {, }] : "north to south [join $west_groups {, }]"}]

# routing layers: signals on M1 to M7, M8 and M9 for power only
set top_signal [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
verdict "signal layer setting" [expr {$top_level <= 7}] "signal_layers $signal_layers"
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            lappend high_wires [$net getName]
            break
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                dict set supply_layers [$layer getName] [$net getName] 1
                if {[$net getSigType] ni {POWER GROUND}} {
                    lappend high_wires [$net getName]
                }
            }
        }
    }
}
verdict "M8 and M9 for power only" [expr {![llength $high_wires] && [dict size $supply_layers] == 2}] \
    [expr {[llength $high_wires] ? "signal nets above M7: [lrange $high_wires 0 3]" : "supply straps on [join [lsort [dict keys $supply_layers]] { and }], no signal above M7"}]

# scan: every flop but the reset synchronizers' is a scan flop
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
    } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        lappend plain [$inst getName]
    }
}
verdict "scan flops" [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, [llength $plain] plain flops left"

# Chains are judged by scripts/check_scan.tcl once stitched. Until then every
# SI loops back to its own flop, perhaps through buffers that repair added.
proc si_source {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        if {![string match BUF* [[$source getMaster] getName]]} {
            return $source
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

set looped 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [si_source $inst] eq $inst} {
        incr looped
    }
}
if {$looped == $scan} {
    puts "check: scan chains: not stitched yet, count and lengths are judged on the stitched database"
} elseif {$looped == 0} {
    puts "check: scan chains: stitched, count, lengths, lockups and ends are judged by scripts/check_scan.tcl"
} else {
    verdict "scan chains" 0 "$looped of $scan scan flops still loop back to themselves after stitching"
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all checks passed"
