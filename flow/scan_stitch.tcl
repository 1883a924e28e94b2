# Scan chain stitching

source flow/lib.tcl

foreach name {FLOW_SCAN_IN FLOW_SCAN_OUT} {
    if {![info exists ::env($name)]} {
        error "scan: $name must name a database"
    }
}
set chains_file [expr {[info exists ::env(FLOW_SCAN_CHAINS)] ? $::env(FLOW_SCAN_CHAINS) : "$build_dir/scan_chains.txt"}]
puts "scan: stitching $::env(FLOW_SCAN_IN)"
read_db $::env(FLOW_SCAN_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set clock_ports {clk_core hclk}

# DLLx1 is transparent while CLK is low. Clocked by the launching flop's clock,
# it holds that flop's new value until the falling edge, half a cycle of hold
# margin for the receiving flop in the other domain.
set lockup_cell DLLx1_ASAP7_75t_R
set lockup_master [$db findMaster $lockup_cell]
if {$lockup_master eq "NULL"} {
    error "scan: lockup latch $lockup_cell not found"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : $driver}]
}

# Trace a clock pin back to its port through buffers, inverters and clock gates.
proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set start $net
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root_of($start) [list [$bterm getName] $inversions]
                return $root_of($start)
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            BUF* - HB* { set input A }
            INV* { set input A; incr inversions }
            ICG* { set input CLK }
            default {
                error "scan: clock net [$net getName] is driven by [$inst getName] ($master), not a buffer, inverter or clock gate"
            }
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            error "scan: [$inst getName] on a clock path has no $input net"
        }
    }
    error "scan: clock net [$start getName] does not reach a port within 64 cells"
}

# A sync_2ff first stage must be followed by a scan flop, never by a port or a lockup.
proc first_stage {inst} {
    return [regexp {(^|\.)meta(\\\[[0-9]+\\\])?($|\$)} [$inst getName]]
}

# Placement buffers a heavily loaded QN, and SI may then hang behind those
# buffers. Such an SI still loops back to its own flop.
proc looped {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        if {[$driver getInst] eq $inst} {
            return 1
        }
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# collect the scan flops and their domains
set flops {}
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
        if {[string match DFF* $master]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }
    set name [$inst getName]
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL" || ![looped $inst]} {
        error "scan: $name has SI off its own QN, so the database is stitched already"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "scan: $name has no clock"
    }
    lassign [clock_root $clock] port inversions
    if {$port ni $clock_ports} {
        error "scan: $name is clocked from port $port, not from [join $clock_ports { or }]"
    }
    if {$inversions % 2} {
        error "scan: $name is clocked through $inversions inverters from $port, so it captures on the falling edge"
    }
    set box [$inst getBBox]
    set x($inst) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y($inst) [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set domain($inst) $port
    dict lappend members $port $inst
    lappend flops $inst
}
set total [llength $flops]
if {$total < $chain_count} {
    error "scan: $total scan flops for $chain_count chains"
}
puts "scan: $total scan flops, [llength $kept] flops without a scan twin left out"
foreach entry $kept {
    puts "scan: left out $entry"
}
dict for {port list} $members {
    puts "scan: [llength $list] flops in the $port domain"
}

proc centroid {insts} {
    global x y
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set sum_x [expr {$sum_x + $x($inst)}]
        set sum_y [expr {$sum_y + $y($inst)}]
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc sort_by {insts axis} {
    global x y
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [set ${axis}($inst)] $inst]
    }
    set sorted {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

proc extent {insts} {
    global x y
    set xs [lsort -real [lmap inst $insts {set x($inst)}]]
    set ys [lsort -real [lmap inst $insts {set y($inst)}]]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Split a set of flops into regions of the given sizes, cutting across the longer side each time.
proc bisect {insts sizes} {
    if {[llength $sizes] == 1} {
        return [list $insts]
    }
    set half [expr {[llength $sizes] / 2}]
    set count 0
    foreach size [lrange $sizes 0 $half-1] {
        incr count $size
    }
    lassign [extent $insts] x0 y0 x1 y1
    set sorted [sort_by $insts [expr {$x1 - $x0 >= $y1 - $y0 ? "x" : "y"}]]
    return [concat [bisect [lrange $sorted 0 $count-1] [lrange $sizes 0 $half-1]] \
                   [bisect [lrange $sorted $count end] [lrange $sizes $half end]]]
}

proc nearest {insts point count} {
    global x y
    lassign $point px py
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [expr {abs($x($inst) - $px) + abs($y($inst) - $py)}] $inst]
    }
    set picked {}
    foreach entry [lrange [lsort -real -index 0 $keyed] 0 $count-1] {
        lappend picked [lindex $entry 1]
    }
    return $picked
}

# Walk a region in bands along its longer side, alternating direction. Bands
# about 1.7 flop pitches deep give the shortest average Manhattan hop.
proc serpentine {insts reverse_bands reverse_first} {
    global x y
    lassign [extent $insts] x0 y0 x1 y1
    set width [expr {max($x1 - $x0, 0.1)}]
    set height [expr {max($y1 - $y0, 0.1)}]
    set pitch [expr {sqrt($width * $height / [llength $insts])}]
    if {$width >= $height} {
        lassign [list x y $y0 $height] along across low span
    } else {
        lassign [list y x $x0 $width] along across low span
    }
    set bands [expr {max(1, round($span / (1.7 * $pitch)))}]
    set depth [expr {$span / $bands}]
    set groups [dict create]
    foreach inst $insts {
        set band [expr {min($bands - 1, int(([set ${across}($inst)] - $low) / $depth))}]
        if {$reverse_bands} {
            set band [expr {$bands - 1 - $band}]
        }
        dict lappend groups $band $inst
    }
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        if {![dict exists $groups $band]} continue
        set row [sort_by [dict get $groups $band] $along]
        if {($band + $reverse_first) % 2} {
            set row [lreverse $row]
        }
        lappend order {*}$row
    }
    return $order
}

proc distance {point inst} {
    global x y
    lassign $point px py
    return [expr {abs($x($inst) - $px) + abs($y($inst) - $py)}]
}

proc pin_point {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: port $name not found"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# chain lengths equal to within one flop
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra)}]
}

# Lay the domains end to end, smallest first, and cut the sequence into chains.
# Only a chain that straddles a domain boundary then needs a lockup.
set keyed {}
dict for {port list} $members {
    lappend keyed [list [llength $list] $port]
}
set domains [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set segments {}
set domain_start 0
foreach port $domains {
    set domain_end($port) [expr {$domain_start + [llength [dict get $members $port]]}]
    set domain_first($port) $domain_start
    set domain_start $domain_end($port)
}
set start 0
foreach length $lengths {
    set end [expr {$start + $length}]
    set parts {}
    foreach port $domains {
        set from [expr {max($start, $domain_first($port))}]
        set to [expr {min($end, $domain_end($port))}]
        if {$to > $from} {
            lappend parts [list $port [expr {$to - $from}]]
        }
    }
    lappend segments $parts
    set start $end
}

# Give each segment a region of its domain. A segment that continues a chain
# from another domain takes the flops nearest the previous segment's region.
set region [dict create]
foreach port $domains {
    set pool [dict get $members $port]
    set fresh {}
    set fresh_sizes {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set parts [lindex $segments $chain]
        for {set part 0} {$part < [llength $parts]} {incr part} {
            lassign [lindex $parts $part] part_port size
            if {$part_port ne $port} continue
            if {$part == 0} {
                lappend fresh [list $chain $part]
                lappend fresh_sizes $size
                continue
            }
            set picked [nearest $pool [centroid [dict get $region "$chain [expr {$part - 1}]"]] $size]
            dict set region "$chain $part" $picked
            foreach inst $picked {
                set taken($inst) 1
            }
            set rest {}
            foreach inst $pool {
                if {![info exists taken($inst)]} {
                    lappend rest $inst
                }
            }
            set pool $rest
        }
    }
    if {[llength $fresh]} {
        foreach key $fresh area [bisect $pool $fresh_sizes] {
            dict set region $key $area
        }
    }
}

# number the chains from west to east, like the scan ports
set keyed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend keyed [list [lindex [centroid [dict get $region "$chain 0"]] 0] $chain]
}
set port_order {}
foreach entry [lsort -real -index 0 $keyed] {
    lappend port_order [lindex $entry 1]
}

# Walk each segment from the end nearest the previous hop, and keep a
# synchronizer's first stage off the end of every segment.
set walks [dict create]
set index 0
foreach chain $port_order {
    set entry [pin_point scan_in\[$index\]]
    set exit [pin_point scan_out\[$index\]]
    set parts [lindex $segments $chain]
    set walk {}
    for {set part 0} {$part < [llength $parts]} {incr part} {
        set area [dict get $region "$chain $part"]
        set last_part [expr {$part == [llength $parts] - 1}]
        set best {}
        set best_cost {}
        foreach reverse_bands {0 1} {
            foreach reverse_first {0 1} {
                set order [serpentine $area $reverse_bands $reverse_first]
                set cost [distance $entry [lindex $order 0]]
                if {$last_part} {
                    set cost [expr {$cost + [distance $exit [lindex $order end]]}]
                }
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best $order
                    set best_cost $cost
                }
            }
        }
        set tail [expr {[llength $best] - 1}]
        if {[first_stage [lindex $best $tail]]} {
            set swap $tail
            while {$swap >= 0 && [first_stage [lindex $best $swap]]} {
                incr swap -1
            }
            if {$swap < 0} {
                error "scan: chain segment of [llength $best] flops holds only synchronizer first stages"
            }
            set moved [lindex $best $swap]
            puts "scan: chain $index, [[lindex $best $tail] getName] moved off the segment end, [$moved getName] takes its place"
            lset best $swap [lindex $best $tail]
            lset best $tail $moved
        }
        lappend walk $best
        set last [lindex $best end]
        set entry [list $x($last) $y($last)]
    }
    dict set walks $index $walk
    incr index
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove the tie or the buffers left driving a net without loads. Placement
# buffered some QN nets, and their buffers may have fed only the looped SI.
proc drop_unloaded {net} {
    global dropped
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
        set driver [driver_of $net]
        set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
        set master [expr {$inst eq "" ? "" : [[$inst getMaster] getName]}]
        if {![string match BUF* $master] && ![string match TIE* $master]} {
            return
        }
        set input [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr dropped
        set net $input
    }
}

# Move scan_out from its tie onto the chain. Synthesis drives a constant output
# through a buffer, which then stays as the port buffer.
proc connect_scan_out {name net} {
    global block
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set driver [expr {$port_net eq "NULL" ? "" : [driver_of $port_net]}]
    if {$driver eq ""} {
        error "scan: $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        $bterm disconnect
        $bterm connect $net
        drop_unloaded $port_net
        return "direct"
    }
    set input [$inst findITerm A]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set tie [expr {$tie_net eq "NULL" ? "" : [driver_of $tie_net]}]
    if {![string match BUF* $master] || $tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "scan: $name is driven by [$inst getName] ($master), not by a tie or a buffer on a tie"
    }
    $input disconnect
    $input connect $net
    drop_unloaded $tie_net
    return "through [$inst getName]"
}

# stitch the chains and insert the lockups
set handle [open $chains_file.new w]
puts $handle "# Scan chains of $design, generated by flow/scan_stitch.tcl from $::env(FLOW_SCAN_IN); do not edit"
puts $handle "# Cells run from scan_in to scan_out. A flop (inv) inverts the data, a lockup passes it unchanged."
set lockup_count 0
set dropped 0
set chain_lengths {}
set total_wire 0.0
set longest_hop 0.0
dict for {index walk} $walks {
    set net [port_net scan_in\[$index\]]
    set point [pin_point scan_in\[$index\]]
    set wire 0.0
    set chain_hop 0.0
    set lines {}
    set chain_domains {}
    set chain_lockups 0
    set count 0
    set previous ""
    foreach segment $walk {
        set first [lindex $segment 0]
        if {$previous ne ""} {
            set latch_name scan_lockup_${index}_$chain_lockups
            set latch [odb::dbInst_create $block $lockup_master $latch_name]
            set latch_q [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_q
            lassign [$first getLocation] first_x first_y
            $latch setOrient [$first getOrient]
            $latch setLocation [expr {$first_x + [[$first getMaster] getWidth]}] $first_y
            $latch setPlacementStatus PLACED
            lappend lines "lockup $domain($previous) $latch_name"
            puts "scan: chain $index, $latch_name clocked from $domain($previous) between [$previous getName] and [$first getName]"
            set net $latch_q
            incr chain_lockups
        }
        lappend chain_domains $domain($first)
        foreach inst $segment {
            set hop [distance $point $inst]
            set wire [expr {$wire + $hop}]
            if {$count == 0} {
                set in_leg $hop
            } else {
                set chain_hop [expr {max($chain_hop, $hop)}]
            }
            set point [list $x($inst) $y($inst)]
            set si [$inst findITerm SI]
            set loop [$si getNet]
            $si disconnect
            drop_unloaded $loop
            $si connect $net
            set net [[$inst findITerm QN] getNet]
            incr count
            lappend lines "$count inv $domain($inst) [$inst getName]"
            set previous $inst
        }
    }
    set out_leg [distance [pin_point scan_out\[$index\]] $previous]
    set wire [expr {$wire + $out_leg}]
    set how [connect_scan_out scan_out\[$index\] $net]
    puts $handle "chain $index scan_in\[$index\] scan_out\[$index\] length $count lockups $chain_lockups parity [expr {$count % 2}] domains [join $chain_domains ,]"
    foreach line $lines {
        puts $handle "  $line"
    }
    puts $handle "end $index"
    puts [format "scan: chain %2d scan_in\[%d\] to scan_out\[%d\] (%s): %d flops, %s, %d lockups, %.0f um, ports %.0f and %.0f um away, longest hop %.1f um" \
        $index $index $index $how $count [join $chain_domains " then "] $chain_lockups $wire $in_leg $out_leg $chain_hop]
    lappend chain_lengths $count
    incr lockup_count $chain_lockups
    set total_wire [expr {$total_wire + $wire}]
    set longest_hop [expr {max($longest_hop, $chain_hop)}]
}
close $handle
global_connect
puts "scan: $dropped ties and buffers left without loads removed"

set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
puts [format "scan: %d chains of %d to %d flops (longest/shortest %.4f), %d lockups, %.0f um of chain wire, longest hop between cells %.1f um" \
    $chain_count $shortest $longest [expr {double($longest) / $shortest}] $lockup_count $total_wire $longest_hop]

# legalize the lockups
detailed_placement
check_placement -verbose

file rename -force $chains_file.new $chains_file
puts "scan: chain description in $chains_file"
puts "saving $::env(FLOW_SCAN_OUT)"
write_db $::env(FLOW_SCAN_OUT)
