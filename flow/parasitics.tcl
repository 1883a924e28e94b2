# Parasitics as far as the database has wires

proc load_parasitics {} {
    global platform clock_wire_layer build_dir
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        # The technology LEF gives the cuts no resistance. Only set_parasitics
        # (the platform's set_layer_rc -via) puts it on the layers, so the
        # extraction stops where a session left it out.
        foreach name {V1 V2 V3 V4 V5 V6} {
            if {[[[ord::get_db_tech] findLayer $name] getResistance] <= 0} {
                error "parasitics: cut layer $name has no resistance, run set_parasitics first"
            }
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules

        # extract_parasitics leaves the timer on pin loads alone, with no
        # wire at all, so the result only reaches it through a SPEF.
        file mkdir $build_dir/parasitics
        set spef $build_dir/parasitics/extracted_[pid].spef
        write_spef $spef
        read_spef $spef
        file delete $spef
        check_annotated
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

# Fail if a driver with loads is left without its extracted wires.
proc check_annotated {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        puts -nonewline $text
        error "parasitics: report_parasitic_annotation not understood"
    }
    set bare 0
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "parasitics: unannotated driver $name not found"
        }
        set net [$pin net]
        if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            incr bare
        } else {
            lappend missing $name
        }
    }
    puts "parasitics: $count unannotated drivers, $bare of them without loads; $partial partially annotated"
    if {[llength $missing] || $partial} {
        error "parasitics: [expr {[llength $missing] + $partial}] drivers with loads lack extracted wires, first [lindex $missing 0]"
    }
}
