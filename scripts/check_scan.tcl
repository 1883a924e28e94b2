# Scan chain check

source flow/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_3_place.odb"}]
set chains_file [expr {[info exists ::env(CHECK_SCAN_CHAINS)] ? $::env(CHECK_SCAN_CHAINS) : "$build_dir/scan_chains.txt"}]
set chain_count 16
set balance_limit 1.1
set lockup_reach 10.0
puts "check_scan: $chains_file against $database"
if {![file exists $chains_file]} {
    puts "check_scan: chain description $chains_file not found"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source scripts/check_lib.tcl

proc driver_of {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : $driver}]
}

# Follow a net back through buffers (and inverters and clock gates on a clock)
# to the input port that drives it. Returns the port and the inversion count.
proc trace_root {net clock} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "undriven net [$net getName]" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            set input A
        } elseif {$clock && [string match INV* $master]} {
            set input A
            incr inversions
        } elseif {$clock && [string match ICG* $master]} {
            set input CLK
        } else {
            return [list "[$inst getName] ($master)" $inversions]
        }
        set net [[$inst findITerm $input] getNet]
    }
    return [list "no port" $inversions]
}

proc first_stage {name} {
    return [regexp {(^|\.)meta(\\\[[0-9]+\\\])?($|\$)} $name]
}

proc center {inst} {
    return [box_center [$inst getBBox]]
}

proc box_center {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc hop {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# read the description, every line must parse
set unparsed {}
set chains [dict create]
set current ""
set handle [open $chains_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
        continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+) lockups (\d+) parity ([01]) domains (\S+)$} $line -> index scan_in scan_out length lockups parity domains]} {
        if {$current ne ""} {
            lappend unparsed "line $number: chain $index starts inside chain $current"
        }
        if {[dict exists $chains $index]} {
            lappend unparsed "line $number: chain $index appears twice"
        }
        set current $index
        dict set chains $index [dict create scan_in $scan_in scan_out $scan_out length $length lockups $lockups \
            parity $parity domains [split $domains ,]]
        set cell_list($index) {}
    } elseif {$current ne "" && [regexp {^  (\d+) inv (\S+) (\S+)$} $line -> position domain name]} {
        lappend cell_list($current) [list flop $domain $name $position]
    } elseif {$current ne "" && [regexp {^  lockup (\S+) (\S+)$} $line -> domain name]} {
        lappend cell_list($current) [list lockup $domain $name 0]
    } elseif {[regexp {^end (\d+)$} $line -> index] && $index eq $current} {
        set current ""
    } else {
        lappend unparsed "line $number: $line"
    }
}
close $handle
if {$current ne ""} {
    lappend unparsed "chain $current has no end line"
}
foreach index [dict keys $chains] {
    dict set chains $index cells $cell_list($index)
}
verdict "description parsed" [expr {![llength $unparsed]}] [summary $unparsed "$number lines"]

# chain count and ports
set problems {}
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $chains $index]} {
        lappend problems "chain $index missing"
        continue
    }
    foreach {key port} [list scan_in scan_in\[$index\] scan_out scan_out\[$index\]] {
        if {[dict get $chains $index $key] ne $port} {
            lappend problems "chain $index has $key [dict get $chains $index $key]"
        } elseif {[$block findBTerm $port] eq "NULL"} {
            lappend problems "port $port not in the database"
        }
    }
}
foreach index [dict keys $chains] {
    if {$index >= $chain_count} {
        lappend problems "extra chain $index"
    }
}
verdict "chain count" [expr {![llength $problems] && [dict size $chains] == $chain_count}] \
    [summary $problems "$chain_count chains, scan_in\[i\] to scan_out\[i\]"]

# headers against the listed cells
set problems {}
set lengths {}
dict for {index chain} $chains {
    set flops 0
    set lockups 0
    foreach cell [dict get $chain cells] {
        lassign $cell kind domain name position
        if {$kind eq "flop"} {
            incr flops
            if {$position != $flops} {
                lappend problems "chain $index numbers flop $flops as $position"
            }
        } else {
            incr lockups
        }
    }
    if {$flops != [dict get $chain length]} {
        lappend problems "chain $index lists $flops flops, its header says [dict get $chain length]"
    }
    if {$lockups != [dict get $chain lockups]} {
        lappend problems "chain $index lists $lockups lockups, its header says [dict get $chain lockups]"
    }
    if {$flops % 2 != [dict get $chain parity]} {
        lappend problems "chain $index has parity [dict get $chain parity] for $flops inverting flops"
    }
    lappend lengths $flops
}
verdict "chain headers" [expr {![llength $problems]}] [summary $problems "lengths, lockup counts and parities match the listed cells"]

# The shortest chain is the base: the longest may be at most 10% longer.
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set ratio [expr {$shortest ? double($longest) / $shortest : 1e9}]
    verdict "chain balance" [expr {$ratio <= $balance_limit}] \
        [format "%d to %d flops, longest/shortest %.4f, at most %.2f" $shortest $longest $ratio $balance_limit]
} else {
    verdict "chain balance" 0 "no chains"
}

# every scan flop in exactly one chain, every listed flop a scan flop
set scan_flops [dict create]
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        lappend plain [$inst getName]
    }
}
set problems {}
dict for {index chain} $chains {
    foreach cell [dict get $chain cells] {
        lassign $cell kind domain name
        if {$kind ne "flop"} continue
        if {![dict exists $scan_flops $name]} {
            lappend problems "$name (chain $index) is not a scan flop in the database"
        } else {
            dict incr scan_flops $name
        }
    }
}
set absent 0
set repeated 0
dict for {name count} $scan_flops {
    if {$count == 0} {
        incr absent
        lappend problems "$name is in no chain"
    } elseif {$count > 1} {
        incr repeated
        lappend problems "$name is in $count chain places"
    }
}
foreach name $plain {
    lappend problems "$name is a flop without scan"
}
verdict "scan flop coverage" [expr {![llength $problems]}] \
    [summary $problems "[dict size $scan_flops] scan flops, each in exactly one chain"]

# Follow a scan hop back through the buffers and inverters that repair may add.
# Returns the driving cell and pin (or the input port) and the inversion count.
proc hop_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] port $inversions]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" none $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master] && ![string match HB* $master]} {
            return [list [$inst getName] [[$driver getMTerm] getName] $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" none $inversions]
}

# The netlist must run exactly as described: each SI (or lockup D) driven by
# the previous cell's QN (or Q), and scan_out by the last cell, through
# buffers or inverter pairs at most.
set problems {}
set wire 0.0
set longest_hop 0.0
dict for {index chain} $chains {
    set bterm [$block findBTerm [dict get $chain scan_in]]
    if {$bterm eq "NULL"} continue
    set source [list [dict get $chain scan_in] port]
    set point [box_center [[lindex [$bterm getBPins] 0] getBBox]]
    set broken ""
    foreach cell [dict get $chain cells] {
        lassign $cell kind domain name position
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set broken "$name not found"
            break
        }
        if {$kind eq "flop"} {
            set input SI
            set output QN
        } else {
            set input D
            set output Q
        }
        set input_term [$inst findITerm $input]
        if {$input_term eq "NULL" || [$inst findITerm $output] eq "NULL"} {
            set broken "$name ([[$inst getMaster] getName]) has no $input or $output"
            break
        }
        lassign [hop_source [$input_term getNet]] driver pin inversions
        if {[list $driver $pin] ne $source} {
            set broken "$name $input is driven by [expr {$driver eq "" ? "nothing" : "$driver $pin"}], not by [join $source { }]"
            break
        }
        if {$inversions % 2} {
            set broken "$inversions inverters ahead of $name $input"
            break
        }
        set here [center $inst]
        if {$position > 1} {
            set longest_hop [expr {max($longest_hop, [hop $point $here])}]
        }
        set wire [expr {$wire + [hop $point $here]}]
        set point $here
        set source [list $name $output]
    }
    if {$broken eq ""} {
        set port [$block findBTerm [dict get $chain scan_out]]
        lassign [hop_source [$port getNet]] driver pin inversions
        if {[list $driver $pin] ne $source || $inversions % 2} {
            set broken "[dict get $chain scan_out] is driven by [expr {$driver eq "" ? "nothing" : "$driver $pin"}] through $inversions inverters, not by [join $source { }]"
        }
    }
    if {$broken ne ""} {
        lappend problems "chain $index: $broken"
    }
}
verdict "chain connections" [expr {![llength $problems]}] \
    [summary $problems [format "every hop as described, %.0f um of chain wire, longest hop between cells %.1f um" $wire $longest_hop]]

# scan enable of every scan flop
set problems {}
dict for {name count} $scan_flops {
    set inst [$block findInst $name]
    lassign [trace_root [[$inst findITerm SE] getNet] 0] root
    if {$root ne "scan_en"} {
        lappend problems "$name SE comes from $root"
    }
}
verdict "scan enable" [expr {![llength $problems]}] [summary $problems "every SE from scan_en through buffers only"]

# clock domains as described, rising edge at every flop
set problems {}
set domain_of [dict create]
dict for {index chain} $chains {
    foreach cell [dict get $chain cells] {
        lassign $cell kind domain name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign [trace_root [[$inst findITerm CLK] getNet] 1] root inversions
        dict set domain_of $name $root
        if {$root ne $domain} {
            lappend problems "$name is clocked from $root, described as $domain"
        } elseif {$inversions % 2} {
            lappend problems "$name has $inversions inversions on its clock"
        }
        if {$root ni {clk_core hclk}} {
            lappend problems "$name is clocked from $root"
        }
    }
}
verdict "clock domains" [expr {![llength $problems]}] [summary $problems "every cell clocked from clk_core or hclk as described"]

# A lockup at every domain change and only there. Each is a latch open while
# its clock is low, clocked from the launching flop's domain, beside the receiver.
set problems {}
set lockup_total 0
dict for {index chain} $chains {
    set cells [dict get $chain cells]
    set last_flop ""
    set pending {}
    foreach cell $cells {
        lassign $cell kind domain name
        if {$kind eq "lockup"} {
            lappend pending $name
            incr lockup_total
            continue
        }
        if {$last_flop ne "" && [dict exists $domain_of $last_flop] && [dict exists $domain_of $name]} {
            set launch [dict get $domain_of $last_flop]
            set capture [dict get $domain_of $name]
            if {$launch ne $capture && [llength $pending] != 1} {
                lappend problems "chain $index: $last_flop ($launch) to $name ($capture) through [llength $pending] lockups"
            }
            if {$launch eq $capture && [llength $pending]} {
                lappend problems "chain $index: lockup [join $pending ,] inside the $launch domain"
            }
            foreach latch_name $pending {
                set latch [$block findInst $latch_name]
                if {$latch eq "NULL"} continue
                set master [[$latch getMaster] getName]
                if {![string match DLL* $master]} {
                    lappend problems "$latch_name is a $master, not a latch open on a low clock"
                }
                if {[dict exists $domain_of $latch_name] && [dict get $domain_of $latch_name] ne $launch} {
                    lappend problems "$latch_name is clocked from [dict get $domain_of $latch_name], its launching flop from $launch"
                }
                set distance [hop [center $latch] [center [$block findInst $name]]]
                if {$distance > $lockup_reach} {
                    lappend problems [format "%s is %.1f um from its receiving flop" $latch_name $distance]
                }
            }
        } elseif {[llength $pending]} {
            lappend problems "chain $index: lockup [join $pending ,] without a flop on both sides"
        }
        set pending {}
        set last_flop $name
    }
    if {[llength $pending]} {
        lappend problems "chain $index: lockup [join $pending ,] at the chain end"
    }
}
verdict "lockups" [expr {![llength $problems]}] \
    [summary $problems "$lockup_total lockups, one at each domain change, within $lockup_reach um of the receiving flop"]

# No chain or lockup segment ends on a synchronizer first stage.
set problems {}
set first_stages 0
dict for {index chain} $chains {
    set cells [dict get $chain cells]
    for {set position 0} {$position < [llength $cells]} {incr position} {
        lassign [lindex $cells $position] kind domain name
        if {$kind ne "flop" || ![first_stage $name]} continue
        incr first_stages
        set next [lindex $cells [expr {$position + 1}]]
        if {$next eq ""} {
            lappend problems "chain $index ends on $name"
        } elseif {[lindex $next 0] ne "flop"} {
            lappend problems "chain $index: $name drives lockup [lindex $next 2]"
        }
    }
}
verdict "synchronizer first stages" [expr {![llength $problems]}] \
    [summary $problems "$first_stages first stages in the chains, each followed by a scan flop"]

if {$misses} {
    puts "check_scan: $misses misses"
    exit 1
}
puts "check_scan: all checks passed"
