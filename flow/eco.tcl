# ECO round on the routed database

source flow/lib.tcl
set spef_dir $::env(FLOW_SPEF_DIR)

# sign-off's parasitics, one file a corner
read_libraries
read_db [stage_db 6_final]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_parasitics
apply_dont_use
foreach corner $corners {
    set spef $spef_dir/[dict get {slow SS fast FF} $corner].spef
    if {![file exists $spef]} {
        error "eco: $spef not found"
    }
    read_spef -corner $corner $spef
}
report_slack "before the ECO"

# note where every cell stands, to find the nets that change
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Leaves that also carry a macro clock pin reach the slew limit at their
# flops (76 ps at the typical corner, 60 allowed), so the largest buffer
# drives them.
set leaf_buffer [[ord::get_db] findMaster $macro_leaf_buffer]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [[$driver getInst] getMaster] ne $leaf_buffer} {
                puts "eco: [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) to [$leaf_buffer getName] for [$inst getName]/$pin"
                [$driver getInst] swapMaster $leaf_buffer
            }
        }
    }
}

# Slew and load first, then setup at the slow corner and hold at both. This
# session reads setup on the port paths up to 12 ps better than sign-off does
# (aud1_ready at -0.8 ps here, -12.1 ps there), so setup is repaired to 15 ps.
repair_design
set setup_margin 15
repair_setup
repair_hold

# Only new and resized cells may move: the rest are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are removed, so that
# the router connects them afresh.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental

# the layers come from set_routing_layers
detailed_route -droute_end_iter $route_iterations -output_drc [report_file 6_1_eco.drc.rpt] -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed route"
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

# fill again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_1_eco
