# Clock tree

source flow/lib.tcl
open_stage 3_3_place
set block [ord::get_db_block]

# Take each macro clock pin off its net, so that the tree builder does not
# give the macros a tree of their own, and note its wrapper's flops on the
# same net. The pin goes back on the leaf net of those flops once the tree is
# built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regsub {[./]u_macro$} [$inst getName] {} wrapper
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set collar {}
        foreach sink [$net getITerms] {
            set flop [$sink getInst]
            if {![regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} continue
            if {[string first "$wrapper." [$flop getName]] == 0 || [string first "$wrapper/" [$flop getName]] == 0} {
                lappend collar $flop
            }
        }
        if {![llength $collar]} {
            error "cts: [$inst getName]/$pin shares its clock net [$net getName] with no flop of $wrapper"
        }
        lappend macro_pins [list $iterm $collar]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the clock nets"

# build the trees with clock wires estimated on M5
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# hang each macro clock pin on the leaf net that clocks most of its collar
foreach entry $macro_pins {
    lassign $entry iterm collar
    set count {}
    foreach flop $collar {
        dict incr count [[[$flop findITerm CLK] getNet] getName]
    }
    set best ""
    dict for {name flops} $count {
        if {$best eq "" || $flops > [dict get $count $best]} {
            set best $name
        }
    }
    $iterm connect [$block findNet $best]
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $best with [dict get $count $best] of [llength $collar] collar flops"
}

# A leaf that also drives a macro clock pin reached 76 ps of slew at its flops
# at the typical corner (60 allowed), so the largest buffer drives it.
set leaf_buffer [[ord::get_db] findMaster $macro_leaf_buffer]
foreach entry $macro_pins {
    set iterm [lindex $entry 0]
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] getMaster] ne $leaf_buffer} {
            [$driver getInst] swapMaster $leaf_buffer
        }
    }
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
