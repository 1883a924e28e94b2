# Nets whose kept wires end on a gcell line over one of their own pins
#
# The same test as the ECO stage's (eco.tcl), which stays as it ran, here as
# a procedure for the later stages. Kept wires that the last detailed route
# split at a worker edge can end on a gcell line over one of their own pins.
# detailed_route then gives the pin to the worker beyond the line, which holds
# none of its access points, and stops with DRT-1231. Nets that touch a pin on
# a gcell line, or in two gcells, are routed again as well.

proc straddling_nets {block} {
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
    return $straddling
}
