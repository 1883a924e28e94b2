# LEF abstract check

source flow/setup.tcl
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$handoff/$design.lef"}]
set west_groups {lane0_ lane1_ lane2_ strm_ aud0_ aud1_ aud2_ aud3_ sdp_}
set supply_layers {M9}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
puts "check_lef: $lef against $database"
foreach file [list $database $lef] {
    if {![file exists $file]} {
        puts "check_lef: $file not found"
        exit 1
    }
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
source scripts/check_lib.tcl

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc shapes {boxes} {
    set found {}
    foreach box $boxes {
        lappend found "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [lsort $found]
}

# read the abstract with OpenROAD's own LEF reader
utl::redirectStringBegin
set failed [catch {read_lef -library $lef} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
set complaints [regexp -all -inline -line {^.*\[(WARNING|ERROR).*$} $log]
set master [[ord::get_db] findMaster $design]
if {$failed || $master eq "NULL"} {
    verdict "LEF read" 0 [expr {$failed ? $message : "no macro $design"}]
    puts "check_lef: $misses misses"
    exit 1
}
verdict "LEF read" [expr {![llength $complaints]}] \
    [expr {[llength $complaints] ? [join [lrange $complaints 0 1] {; }] : "macro $design, no warnings"}]

# class, symmetry and outline
verdict "class" [expr {[$master getType] eq "BLOCK" && [$master getSymmetryX] && ![$master getSymmetryY] && ![$master getSymmetryR90]}] \
    "CLASS [$master getType], symmetry X [$master getSymmetryX], Y [$master getSymmetryY], R90 [$master getSymmetryR90]"
lassign [$master getOrigin] origin_x origin_y
set width [$master getWidth]
set height [$master getHeight]
verdict "size" [expr {$width == [$die dx] && $height == [$die dy] && $origin_x == 0 && $origin_y == 0 && [$die xMin] == 0 && [$die yMin] == 0}] \
    "[um $width] x [um $height] um at origin [um $origin_x] [um $origin_y], die [um [$die dx]] x [um [$die dy]] um"

# the same ports as the database, with the same direction and shapes
set problems {}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [shapes $boxes]]
}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr ports
    if {![dict exists $lef_pins $name]} {
        lappend problems "$name has no pin"
        continue
    }
    lassign [dict get $lef_pins $name] type direction lef_shapes
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    set db_shapes [shapes $boxes]
    if {$type ne [$bterm getSigType]} {
        lappend problems "$name is USE $type, [$bterm getSigType] in the database"
    }
    if {$direction ne [$bterm getIoType]} {
        lappend problems "$name is $direction, [$bterm getIoType] in the database"
    }
    if {$lef_shapes ne $db_shapes} {
        lappend problems "$name at {[lindex $lef_shapes 0]}, the database at {[lindex $db_shapes 0]}"
    }
}
foreach name [dict keys $lef_pins] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend problems "$name is no port of the database"
    }
}
verdict "pins" [expr {![llength $problems]}] \
    [summary $problems "[dict size $lef_pins] pins, each with the direction, use and shapes of its port"]

# signal pins: west data ports on the west layers, the rest north, none east or south
set problems {}
set count(west) 0
set count(north) 0
dict for {name pin} $lef_pins {
    lassign $pin type direction lef_shapes
    if {$type in {POWER GROUND}} continue
    set west_port 0
    foreach prefix $west_groups {
        if {[string match $prefix* $name]} {
            set west_port 1
        }
    }
    foreach shape $lef_shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 == 0} {
            set side west
            set layers $west_pin_layers
        } elseif {$y1 == $height} {
            set side north
            set layers $north_pin_layers
        } elseif {$x1 == $width} {
            set side east
            set layers {}
        } elseif {$y0 == 0} {
            set side south
            set layers {}
        } else {
            set side inside
            set layers {}
        }
        if {$side ni {west north}} {
            lappend problems "$name on the $side side"
        } elseif {($side eq "west") != $west_port} {
            lappend problems "$name on the $side edge"
        } elseif {$layer ni $layers} {
            lappend problems "$name on $layer on the $side edge"
        }
        incr count($side)
    }
}
verdict "pin sides" [expr {![llength $problems]}] \
    [summary $problems "$count(west) west on [join $west_pin_layers /], $count(north) north on [join $north_pin_layers /], none east or south"]

# supply pins on M9 only
set problems {}
set found {}
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $name]} {
        lappend problems "no pin $name"
        continue
    }
    lassign [dict get $lef_pins $name] use direction lef_shapes
    if {$use ne $type} {
        lappend problems "$name is USE $use"
    }
    foreach shape $lef_shapes {
        if {[lindex $shape 0] ni $supply_layers} {
            lappend problems "$name has a shape on [lindex $shape 0]"
        }
    }
    lappend found "$name [llength $lef_shapes]"
}
dict for {name pin} $lef_pins {
    lassign $pin type direction lef_shapes
    if {$type in {POWER GROUND} && $name ni {VDD VSS}} {
        lappend problems "supply pin $name"
    }
}
verdict "supply pins" [expr {![llength $problems]}] [summary $problems "[join $found {, }] shapes, all on [join $supply_layers /]"]

# obstructions: the whole outline on M1 to M7, nothing on M8 and M9
set problems {}
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstruction_layers} {
        lappend problems "obstruction on $layer"
        continue
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered $layer
    }
}
foreach layer $obstruction_layers {
    if {$layer ni $covered} {
        lappend problems "$layer not obstructed over the whole outline"
    }
}
dict for {name pin} $lef_pins {
    foreach shape [lindex $pin 2] {
        if {[lindex $shape 0] eq "M8" || ([lindex $shape 0] eq "M9" && $name ni {VDD VSS})} {
            lappend problems "$name has a shape on [lindex $shape 0]"
        }
    }
}
verdict "obstructions" [expr {![llength $problems]}] \
    [summary $problems "the whole outline on [lindex $obstruction_layers 0] to [lindex $obstruction_layers end], M8 free, M9 only the supply pins"]

if {$misses} {
    puts "check_lef: $misses misses"
    exit 1
}
puts "check_lef: all checks passed"
