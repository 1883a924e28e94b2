# Block pins

source flow/lib.tcl
read_db [stage_db 2_1_floorplan]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Collect the ports of one signal group in order, each bus from bit 0 up.
proc group_pins {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
                set bit 0
                regexp {\[(\d+)\]$} $name -> bit
                lappend found [list $bit $name]
            }
        }
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $found] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

proc track_of {layer_name position axis} {
    global tech dbu
    set layer [$tech findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$axis eq "y"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set target [expr {round($position * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [expr {double($best) / $dbu}]
}

proc pin_size {layer_name} {
    global tech dbu
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
    return [list $width [expr {8 * $width}]]
}

# Spread the pins evenly along one edge, alternating between two layers.
proc spread_pins {names edge layers from to} {
    global die dbu
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count - 1)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + $index * $step}]
        lassign [pin_size $layer] width length
        if {$edge eq "west"} {
            set y [track_of $layer $along y]
            set location [list [expr {double([$die xMin]) / $dbu}] $y]
            set size [list $length $width]
        } else {
            set x [track_of $layer $along x]
            set location [list $x [expr {double([$die yMax]) / $dbu}]]
            set size [list $width $length]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts "pins: $count on the $edge edge, [join $layers { and }] alternating, [format %.3f [expr {abs($step)}]] um apart"
}

# west edge, north to south in fabric order
set west {}
foreach lane {0 1 2} {
    lappend west {*}[group_pins [list lane${lane}_valid lane${lane}_sop lane${lane}_eop lane${lane}_data]]
}
lappend west {*}[group_pins {strm_valid strm_ready strm_data strm_be strm_sop strm_eop strm_id}]
foreach stream {0 1 2 3} {
    lappend west {*}[group_pins [list aud${stream}_valid aud${stream}_ready aud${stream}_data aud${stream}_pair]]
}
lappend west {*}[group_pins {sdp_valid sdp_ready sdp_data sdp_sop sdp_eop sdp_id}]
set north_end [expr {double([$core yMax]) / $dbu - 1.0}]
set south_end [expr {double([$core yMin]) / $dbu + 1.0}]
spread_pins $west west $west_pin_layers $north_end $south_end

# north edge, west to east, over the register area east of the reorder row
set north [group_pins {hsel haddr htrans hwrite hsize hburst hprot hwdata hready hreadyout hrdata hresp
    clk_core rst_core_n hclk hresetn test_mode scan_en scan_in scan_out mbist_en mbist_start mbist_done mbist_fail}]
set reorder_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set reorder_east [expr {max($reorder_east, [[$inst getBBox] xMax])}]
    }
}
set west_end [expr {double($reorder_east) / $dbu + 2.0}]
set east_end [expr {double([$core xMax]) / $dbu - 1.0}]
spread_pins $north north $north_pin_layers $west_end $east_end

# every port must be placed
set missing {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports without a pin: [lrange $missing 0 9]"
}

save_stage 2_2_pins
