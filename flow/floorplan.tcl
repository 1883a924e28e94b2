# Floorplan and macro placement

source flow/lib.tcl

read_physical
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
check_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# measure the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {abs($macro_area - $macro_area_planned) > 1.0} {
    error "macro area [format %.1f $macro_area] um2 differs from the planned $macro_area_planned um2"
}

# derive the core outline
if {[llength $core_fixed]} {
    lassign $core_fixed core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [snap [expr {sqrt($core_area / $aspect)}] $snap_x]
    set core_height [snap [expr {$core_width * $aspect}] $snap_y]
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
set achieved [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set summary [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_ux $die_uy [expr {100 * $achieved}]]
puts "floorplan: $summary"
set handle [open [report_file floorplan.txt] w]
puts $handle $summary
close $handle

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# record the derivation in the database for the floorplan check
odb::dbDoubleProperty_create $block flow_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block flow_macro_area_um2 $macro_area
odb::dbDoubleProperty_create $block flow_utilization $utilization
odb::dbDoubleProperty_create $block flow_aspect $aspect

# find macros by master and instance name, with either hierarchy separator
proc find_macros {master pattern count} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> first second]} {
            dict set found "$first $second" $inst
        }
    }
    if {[dict size $found] != $count} {
        error "expected $count $master instances matching $pattern, found [dict size $found]"
    }
    return $found
}

proc put_macro {inst x y orientation} {
    puts [format "macro %-40s %-5s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set reorder [find_macros fakeregfile_128x64 {u_reorder_mem_l([0-2])_(lo|hi)[./]u_macro$} 6]
set jitter [find_macros fakeram_256x128 {u_jitter_mem_s([0-3])_(a|b)[./]u_macro$} 8]
set sdp [find_macros fakeram7_128x64 {u_sdp_store_s([0-3])()[./]u_macro$} 4]

proc master_size {macros} {
    global dbu
    set master [[lindex [dict values $macros] 0] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size $reorder] reorder_w reorder_h
lassign [master_size $jitter] jitter_w jitter_h
lassign [master_size $sdp] sdp_w sdp_h

# Pairs are mirrored (MY, then R0) so that both pin edges face one channel.
# Neighbouring pairs abut on their pin-free edges.
set pair_pitch [expr {2 * $reorder_w + $macro_channel}]
set reorder_y [expr {$core_uy - $reorder_h}]
for {set lane 0} {$lane < 3} {incr lane} {
    set x [expr {$core_lx + $reorder_offset + $lane * $pair_pitch}]
    put_macro [dict get $reorder "$lane lo"] $x $reorder_y MY
    put_macro [dict get $reorder "$lane hi"] [expr {$x + $reorder_w + $macro_channel}] $reorder_y R0
}
set reorder_ux [expr {$core_lx + $reorder_offset + 3 * $pair_pitch}]

# jitter memories, two rows of four flush with the east and south edges
set jitter_pair [expr {2 * $jitter_w + $macro_channel}]
set jitter_x [expr {$core_ux - 2 * $jitter_pair}]
set jitter_rows [list [expr {$core_ly + $jitter_h + $macro_channel}] $core_ly]
foreach stream {0 1 2 3} {
    set y [lindex $jitter_rows [expr {$stream / 2}]]
    set x [expr {$jitter_x + ($stream % 2) * $jitter_pair}]
    put_macro [dict get $jitter "$stream a"] $x $y MY
    put_macro [dict get $jitter "$stream b"] [expr {$x + $jitter_w + $macro_channel}] $y R0
}
set jitter_uy [expr {[lindex $jitter_rows 0] + $jitter_h}]

# SDP stores, one column beside the west band, pins facing east
set sdp_x [expr {$core_lx + $west_band}]
set sdp_pitch [expr {$sdp_h + $macro_stack_gap}]
foreach stream {0 1 2 3} {
    put_macro [dict get $sdp "$stream "] $sdp_x [expr {$core_ly + (3 - $stream) * $sdp_pitch}] MY
}
set sdp_ux [expr {$sdp_x + $sdp_w}]
set sdp_uy [expr {$core_ly + 3 * $sdp_pitch + $sdp_h}]

# keep cells out of the gaps in the column
for {set row 1} {$row < 4} {incr row} {
    set gap_ly [expr {$core_ly + $row * $sdp_pitch - $macro_stack_gap}]
    odb::dbBlockage_create $block [expr {round($sdp_x * $dbu)}] [expr {round($gap_ly * $dbu)}] \
        [expr {round($sdp_ux * $dbu)}] [expr {round(($gap_ly + $macro_stack_gap) * $dbu)}]
}

# check the arrangement against the outline
set misfits {}
if {$reorder_ux > $core_ux - $macro_channel} {
    lappend misfits "reorder row ends [format %.2f [expr {$core_ux - $reorder_ux}]] um from the east edge"
}
if {$jitter_x - $sdp_ux < $macro_channel} {
    lappend misfits "SDP column is [format %.2f [expr {$jitter_x - $sdp_ux}]] um from the jitter rows"
}
if {$reorder_y - $jitter_uy < $macro_channel} {
    lappend misfits "jitter rows are [format %.2f [expr {$reorder_y - $jitter_uy}]] um below the reorder row"
}
if {$reorder_y - $sdp_uy < $macro_channel} {
    lappend misfits "SDP column is [format %.2f [expr {$reorder_y - $sdp_uy}]] um below the reorder row"
}
if {[llength $misfits]} {
    error "macro arrangement does not fit the outline: [join $misfits {; }]"
}

# Keep the gap between the jitter rows free of logic, it has no pins and only
# crowds the mouths of the pin channels.
set gap [odb::dbBlockage_create $block \
    [expr {round($jitter_x * $dbu)}] [expr {round(($core_ly + $jitter_h) * $dbu)}] \
    [expr {round($core_ux * $dbu)}] [expr {round(([lindex $jitter_rows 0]) * $dbu)}]]
$gap setSoft

save_stage 2_1_floorplan
