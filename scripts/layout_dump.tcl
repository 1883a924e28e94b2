# Layout boxes for the README picture

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set tsv_file [expr {[info exists ::env(LAYOUT_TSV)] ? $::env(LAYOUT_TSV) : "build/flow/layout.tsv"}]
if {![file exists $database]} {
    puts "layout_dump: $database not found"
    exit 1
}
puts "layout_dump: reading $database"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $tsv_file w]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc put_box {group x0 y0 x1 y1 {label ""}} {
    global out
    puts $out [join [list $group [um $x0] [um $y0] [um $x1] [um $y1] $label] \t]
}

# outlines, the die labelled with its database
set die [$block getDieArea]
set core [$block getCoreArea]
put_box die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $database
put_box core [$core xMin] [$core yMin] [$core xMax] [$core yMax]

# Cells are grouped by the top-level name before the first '.', which flat
# synthesis keeps. The first matching rule wins.
set rules {
    {^u_lane0$}                              lane0
    {^u_lane1$}                              lane1
    {^u_lane2$}                              lane2
    {^u_merge$}                              merge
    {^u_strip$}                              strip
    {^u_sdp$}                                sdp
    {^u_audio$}                              audio
    {^u_(strm|sdp|aud[0-3])_egress$}         egress
    {^u_aud[0-3]_slice[01]$}                 egress
    {^u_regs$}                               regs
    {^u_mbist}                               bist
    {^u_(reorder_mem|jitter_mem|sdp_store)_} wrappers
    {^(clkbuf|clknet|clkload|delaybuf)}      clock
    {^(hold|rebuffer|load_slew|wire|split|clone|input|output)[0-9]*$} buffers
    {^_[0-9]+_$}                             logic
}
set units {lane0 lane1 lane2 merge strip sdp audio egress regs bist wrappers}

proc group_of {name} {
    global rules
    regexp {^[^.]*} $name top
    foreach {pattern group} $rules {
        if {[regexp $pattern $top]} {
            return $group
        }
    }
    return other
}

# sort the standard cells, macros apart
set group {}
set macros {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
    set name [$inst getName]
    dict set group $inst [group_of $name]
    if {[dict get $group $inst] eq "other"} {
        regexp {^[^.]*} $name top
        dict incr others $top
    }
}
if {[llength $macros] != 18} {
    puts "layout_dump: [llength $macros] macros, 18 expected"
    exit 1
}

# Synthesis leaves most gates with a bare number for a name. Each takes the
# unit that most of its neighbours on small signal nets belong to, over three
# rounds so that gates deeper in a cone are reached too.
for {set round 1} {$round <= 3} {incr round} {
    set assigned 0
    dict for {inst current} $group {
        if {$current ne "logic"} continue
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set members [$net getITerms]
            if {[llength $members] > 24} continue
            foreach member $members {
                set neighbour [$member getInst]
                if {![dict exists $group $neighbour]} continue
                set unit [dict get $group $neighbour]
                if {$unit in $units} {
                    dict incr votes $unit
                }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set group $inst $best
            incr assigned
        }
    }
    puts "layout_dump: round $round placed $assigned numbered gates in a unit"
}

# write the cells, gates left without a unit as other
set counts {}
dict for {inst name} $group {
    if {$name eq "logic"} {
        set name other
    }
    dict incr counts $name
    set box [$inst getBBox]
    put_box $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
dict for {name count} $counts {
    puts "layout_dump: $name $count cells"
}
if {[dict size $others]} {
    puts "layout_dump: other holds [join [lrange [lsort -stride 2 -index 1 -integer -decreasing $others] 0 9] { }]"
}

# Mark each macro's pin edge with a strip 1.2 um deep over the span of its
# signal pins, which are too small to see at this scale.
set strip [expr {round(1.2 * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set label [string map {_ " "} [regsub {^u_(reorder|jitter|sdp)_(mem|store)_(.*)[./]u_macro$} [$inst getName] {\1 \3}]]
    put_box macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] $label
    set pins_x0 [$box xMax]
    set pins_y0 [$box yMax]
    set pins_x1 [$box xMin]
    set pins_y1 [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set pins_x0 [expr {min($pins_x0, [$pin xMin])}]
        set pins_y0 [expr {min($pins_y0, [$pin yMin])}]
        set pins_x1 [expr {max($pins_x1, [$pin xMax])}]
        set pins_y1 [expr {max($pins_y1, [$pin yMax])}]
    }
    if {$pins_x0 > $pins_x1} {
        puts "layout_dump: [$inst getName] has no signal pins"
        exit 1
    }
    if {$pins_x1 - $pins_x0 < $pins_y1 - $pins_y0} {
        if {$pins_x0 - [$box xMin] < [$box xMax] - $pins_x1} {
            set pins_x1 [expr {[$box xMin] + $strip}]
        } else {
            set pins_x0 [expr {[$box xMax] - $strip}]
        }
    } else {
        if {$pins_y0 - [$box yMin] < [$box yMax] - $pins_y1} {
            set pins_y1 [expr {[$box yMin] + $strip}]
        } else {
            set pins_y0 [expr {[$box yMax] - $strip}]
        }
    }
    put_box macro_pins $pins_x0 $pins_y0 $pins_x1 $pins_y1
}

# Draw the block pins as ticks 3 um long outside the die edge, 0.2 um wide.
set tick [expr {round(3.0 * $dbu)}]
set half_width [expr {round(0.1 * $dbu)}]
set pin_counts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach pin [$bpin getBoxes] {
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {[$pin xMin] <= [$die xMin]} {
                put_box pins [expr {[$die xMin] - $tick}] [expr {$y - $half_width}] [$die xMin] [expr {$y + $half_width}]
                dict incr pin_counts west
            } elseif {[$pin yMax] >= [$die yMax]} {
                put_box pins [expr {$x - $half_width}] [$die yMax] [expr {$x + $half_width}] [expr {[$die yMax] + $tick}]
                dict incr pin_counts north
            } else {
                puts "layout_dump: pin [$bterm getName] is on neither the west nor the north edge"
                exit 1
            }
        }
    }
}
dict for {edge count} $pin_counts {
    puts "layout_dump: $count pins on the $edge edge"
}

close $out
puts "layout_dump: wrote $tsv_file"
