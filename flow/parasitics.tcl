# Parasitics as far as the database has wires

proc load_parasitics {} {
    global platform clock_wire_layer
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        return extracted
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        return global_route
    }
    # clock wires as the tree was built, on M5
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    return placement
}
