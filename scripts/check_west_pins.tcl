# West pin order check

set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set pin_list [expr {[info exists ::env(CHECK_WEST_PINS)] ? $::env(CHECK_WEST_PINS) : "$handoff/dptun_rx_west_pins.txt"}]
set interface [expr {[info exists ::env(CHECK_INTERFACE)] ? $::env(CHECK_INTERFACE) : "doc/interface.rst"}]
puts "check_west_pins: $pin_list against $interface"
foreach file [list $pin_list $interface] {
    if {![file exists $file]} {
        puts "check_west_pins: $file not found"
        exit 1
    }
}
source scripts/check_lib.tcl

proc stop {} {
    global misses
    puts "check_west_pins: $misses misses"
    exit 1
}

# rows of the west edge table in the interface specification
set handle [open $interface]
set lines [split [read $handle] \n]
close $handle
set start [lsearch -regexp $lines {^West edge, north to south}]
set problems {}
set layers {}
set rows {}
if {$start < 0} {
    lappend problems "no west edge table"
} else {
    regexp {on (M\d+) and (M\d+)} [lindex $lines $start] -> first second
    if {[info exists first]} {
        set layers [list $first $second]
    } else {
        lappend problems "no layers in: [lindex $lines $start]"
    }
    set row {}
    set in_table 0
    foreach line [lrange $lines $start+1 end] {
        if {[regexp {^\.\. list-table::} $line]} {
            set in_table 1
            continue
        }
        if {!$in_table || [regexp {^   :} $line] || [string trim $line] eq ""} {
            continue
        }
        if {[regexp {^   \* - (.*)$} $line -> cell]} {
            if {[llength $row]} {
                lappend rows $row
            }
            set row [list $cell]
        } elseif {[regexp {^     - (.*)$} $line -> cell]} {
            lappend row $cell
        } elseif {[regexp {^       (\S.*)$} $line -> more] && [llength $row]} {
            lset row end "[lindex $row end] $more"
        } else {
            break
        }
    }
    if {[llength $row]} {
        lappend rows $row
    }
    set rows [lrange $rows 1 end]
}

# Expand the rows to port bits. Rows that share a placeholder (laneN, audS)
# repeat together for each of its values, and each bus runs from bit 0 up.
proc values_of {text} {
    if {[regexp {^(\d+) to (\d+)$} $text -> low high]} {
        set values {}
        for {set value $low} {$value <= $high} {incr value} {
            lappend values $value
        }
        return $values
    }
    return [split [string map {" " ""} $text] ,]
}

set expected {}
set block {}
set block_letter ""
set block_values {}
proc flush_block {} {
    global block block_letter block_values expected
    foreach value [expr {$block_letter eq "" ? {{}} : $block_values}] {
        foreach entry $block {
            lassign $entry names directions widths
            foreach name $names direction $directions width $widths {
                if {$block_letter ne ""} {
                    set name [string map [list $block_letter $value] $name]
                }
                if {$width == 1} {
                    lappend expected [list $name $direction]
                } else {
                    for {set bit 0} {$bit < $width} {incr bit} {
                        lappend expected [list "$name\[$bit\]" $direction]
                    }
                }
            }
        }
    }
    set block {}
    set block_letter ""
    set block_values {}
}

foreach row $rows {
    lassign $row port_cell direction_cell width_cell
    set names {}
    foreach {match name} [regexp -all -inline {``([^`]+)``} $port_cell] {
        lappend names $name
    }
    set letters [lsort -unique [regexp -all -inline {[A-Z]} [join $names]]]
    set declared ""
    regexp {\(([A-Z]) = ([^)]+)\)} $port_cell -> declared values_text
    set directions {}
    foreach word [split [string map {" " ""} $direction_cell] ,] {
        lappend directions [string map {in input out output} $word]
    }
    set widths [split [string map {" " ""} $width_cell] ,]
    if {[llength $directions] == 1} {
        set directions [lrepeat [llength $names] [lindex $directions 0]]
    }
    if {[llength $widths] == 1} {
        set widths [lrepeat [llength $names] [lindex $widths 0]]
    }
    set known [expr {[llength $names] && [llength $directions] == [llength $names] && [llength $widths] == [llength $names] &&
        [llength $letters] <= 1 && [lsearch -not -regexp $widths {^\d+$}] < 0}]
    foreach direction $directions {
        if {$direction ni {input output}} {
            set known 0
        }
    }
    if {!$known} {
        lappend problems "row not understood: [join $row { | }]"
        continue
    }
    set letter [lindex $letters 0]
    if {$letter ne $block_letter || ($declared ne "" && $block_letter ne "")} {
        flush_block
    }
    if {$letter ne ""} {
        if {$declared ne ""} {
            set block_values [values_of [string trim $values_text]]
        } elseif {$letter ne $block_letter} {
            lappend problems "placeholder $letter without values: [join $row { | }]"
        }
        set block_letter $letter
    }
    lappend block [list $names $directions $widths]
}
flush_block
verdict "interface order parsed" [expr {![llength $problems] && [llength $expected]}] \
    [summary $problems "[llength $rows] rows, [llength $expected] port bits on [join $layers { and }]"]
if {![llength $expected]} {
    stop
}

# the generated pin list, every line must parse
set handle [open $pin_list]
set listed {}
set problems {}
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^#} $line] || [string trim $line] eq ""} continue
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(input|output|inout)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s+([\d.]+)$} $line \
            -> order name direction layer x y size_x size_y]} {
        lappend listed [list $order $name $direction $layer $x $y $size_x $size_y]
    } else {
        lappend problems "line $number: $line"
    }
}
close $handle
verdict "pin list parsed" [expr {![llength $problems] && [llength $listed]}] [summary $problems "[llength $listed] pins"]

# order, direction, layer and place of every pin
set order_problems {}
set direction_problems {}
set layer_problems {}
set place_problems {}
set previous_y ""
set previous_layer ""
set count [expr {max([llength $listed], [llength $expected])}]
for {set index 0} {$index < $count} {incr index} {
    set pin [lindex $listed $index]
    lassign [lindex $expected $index] want_name want_direction
    if {$pin eq ""} {
        lappend order_problems "$want_name and [expr {$count - $index - 1}] more missing after the last pin"
        break
    }
    lassign $pin order name direction layer x y size_x size_y
    if {$order != $index} {
        lappend order_problems "line for pin $index numbered $order"
    }
    if {$want_name eq ""} {
        lappend order_problems "$name at $index is not a west port"
        continue
    }
    if {$name ne $want_name} {
        lappend order_problems "$name at $index, $want_name expected"
    } elseif {$direction ne $want_direction} {
        lappend direction_problems "$name is $direction"
    }
    if {$layer ni $layers} {
        lappend layer_problems "$name on $layer"
    } elseif {$layer eq $previous_layer} {
        lappend layer_problems "$name on $layer like the pin before it"
    }
    if {abs($x - $size_x / 2.0) > 0.0005} {
        lappend place_problems "$name at x $x, off the west edge"
    }
    if {$previous_y ne "" && $y >= $previous_y} {
        lappend place_problems "$name at y $y, not south of the pin before it"
    }
    set previous_y $y
    set previous_layer $layer
}
verdict "fabric order" [expr {![llength $order_problems]}] \
    [summary $order_problems "[llength $listed] pins in the order of $interface, each bus from bit 0"]
verdict "directions" [expr {![llength $direction_problems]}] [summary $direction_problems "as in $interface"]
verdict "layers" [expr {![llength $layer_problems]}] [summary $layer_problems "[join $layers { and }] alternating"]
verdict "positions" [expr {![llength $place_problems]}] [summary $place_problems "on the west edge, north to south"]

if {$misses} {
    stop
}
puts "check_west_pins: all checks passed"
