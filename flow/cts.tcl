# Clock tree

source flow/lib.tcl
open_stage 3_3_place
set block [ord::get_db_block]

# Take each macro clock pin off its net, so that the tree builder does not
# give the macros a tree of their own, and note its wrapper's flops on the
# same net. The macro gets its own clock buffer once the tree is built.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regsub {[./]u_macro$} [$inst getName] {} wrapper
    set pins {}
    set collar {}
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set found 0
        foreach sink [$net getITerms] {
            set flop [$sink getInst]
            if {![regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} continue
            if {[string first "$wrapper." [$flop getName]] == 0 || [string first "$wrapper/" [$flop getName]] == 0} {
                lappend collar [$flop getName]
                incr found
            }
        }
        if {!$found} {
            error "cts: [$inst getName]/$pin shares its clock net [$net getName] with no flop of $wrapper"
        }
        lappend pins $iterm
        $iterm disconnect
    }
    if {[llength $pins]} {
        dict set macros [$inst getName] [list $inst $pins [lsort -unique $collar]]
    }
}
puts "cts: clock pins of [dict size $macros] macros taken off the clock nets"

# Build the trees with clock wires estimated on M5 and leaves of at most 12
# sinks within 30 um. Against the tree builder's own choice of 20 within
# 50 um, pass-1's placement needed 434 fewer clock buffers and had 235 fewer
# hold misses, at the same spread.
set clock_leaf_sinks 12
set clock_leaf_diameter 30
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter \
    -repair_clock_nets -apply_ndr none

# Give each macro a buffer of its own beside its clock pins, driven from the
# net above the leaf that clocks most of its collar flops, so that the macro
# is clocked at the leaf level of its collar over a short wire. Hung on that
# leaf itself in pass-1, the pins arrived up to 60 ps after the flops and the
# leaf's wire to the pin edge broke the clock slew limit at 66 flops. A
# macro clock pin loads 25 fF, more than a leaf's 20 flops and their wire, so
# the buffer is the largest one.
set master [[ord::get_db] findMaster $macro_leaf_buffer]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(($macro_halo + 0.5) * $dbu)}]

# centres of the core grid's M5 ground straps, the site and row grid
set strap_reach [expr {round(12.0 * $dbu)}]
set ground_straps {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box getDY] < [$box getDX]} continue
        # the macro grid's straps over a macro feed its pins, not the rails
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set over_macro 0
        foreach other [$block getInsts] {
            if {![[$other getMaster] isBlock]} continue
            set other_box [$other getBBox]
            if {$centre >= [$other_box xMin] && $centre <= [$other_box xMax] &&
                [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
                set over_macro 1
                break
            }
        }
        if {$over_macro} continue
        lappend ground_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
}
if {![llength $ground_straps]} {
    error "cts: no M5 ground strap found on VSS"
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set site_x0 [lindex [$first_row getOrigin] 0]
set row_y0 [lindex [$first_row getOrigin] 1]
foreach row [$block getRows] {
    set site_x0 [expr {min($site_x0, [lindex [$row getOrigin] 0])}]
    set row_y0 [expr {min($row_y0, [lindex [$row getOrigin] 1])}]
}
set taken {}
dict for {name entry} $macros {
    lassign $entry inst pins collar
    set count {}
    foreach flop $collar {
        dict incr count [[[[$block findInst $flop] findITerm CLK] getNet] getName]
    }

    # Take the leaf with the most collar flops, and of equal leaves the one
    # whose buffer stands nearest the clock pins. The collar and the leaves
    # are walked by name: sorted as objects, they came in address order, and
    # two runs from one database picked different leaves.
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf [lsort [dict keys $count]] {
        lassign [[[[$block findNet $leaf] getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set flops [dict get $count $leaf]
        if {$best eq "" || $flops > $best_flops || ($flops == $best_flops && $distance < $best_distance)} {
            set best $leaf
            set best_flops $flops
            set best_distance $distance
        }
    }
    set leaf_driver [[$block findNet $best] getFirstOutput]
    set leaf_input [[$leaf_driver getInst] findITerm A]
    if {$leaf_input eq "NULL"} {
        error "cts: $best, the leaf of $name, is not driven by a buffer"
    }
    regsub -all {[^A-Za-z0-9]+} $name _ tag
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$tag]
    set net [odb::dbNet_create $block clknet_macro_$tag]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$leaf_input getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }

    # Place it outside the pin edge, level with the first pin, centred on the
    # nearest ground strap of the core grid (M5) beside that edge. The rails
    # of a channel between two macros are fed only by the straps inside the
    # channel; on pass-2 the buffer stood 4.5 um along its rail from the one
    # ground strap of its channel, and its node read the block's worst VSS
    # drop (3.17% against 3%).
    set pin_box [[lindex $pins 0] getBBox]
    set macro_box [$inst getBBox]
    set west [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$west} {
        set lo [expr {[$macro_box xMin] - $strap_reach}]
        set hi [expr {[$macro_box xMin] - $gap - [$master getWidth] / 2}]
    } else {
        set lo [expr {[$macro_box xMax] + $gap + [$master getWidth] / 2}]
        set hi [expr {[$macro_box xMax] + $strap_reach}]
    }
    set strap ""
    foreach strap_entry $ground_straps {
        lassign $strap_entry centre strap_y0 strap_y1
        if {$centre < $lo || $centre > $hi || $y < $strap_y0 || $y > $strap_y1} continue
        if {$strap eq "" || abs($centre - ($west ? $hi : $lo)) < abs($strap - ($west ? $hi : $lo))} {
            set strap $centre
        }
    }
    if {$strap eq ""} {
        error "cts: no ground strap within [expr {$strap_reach / $dbu}] um of the clock pin edge of $name"
    }
    set x [expr {$strap - [$master getWidth] / 2}]
    set x [expr {$x - ($x - $site_x0) % $site_width}]
    # buffers that share a channel stand two rows apart
    set y [expr {$y - ($y - $row_y0) % $row_height}]
    while {[dict exists $taken "$x $y"]} {
        set y [expr {$y - 2 * $row_height}]
    }
    dict set taken "$x $y" $name
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: $name clocked by clkbuf_macro_$tag ([$master getName]) from [[$leaf_input getNet] getName], the parent of $best with [dict get $count $best] of [llength $collar] collar flops"
}

# port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_slack "after the tree"

# setup at the slow corner, then hold at both
repair_setup
report_slack "after setup repair"
repair_hold
report_slack "after hold repair"

detailed_placement
check_placement -verbose
check_macros

estimate_parasitics -placement
report_timing_summary 4_cts
save_stage 4_cts
