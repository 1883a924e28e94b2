# Flow procedures

source flow/setup.tcl
set_thread_count $threads
suppress_message STA 1212

proc stage_db {name} {
    global build_dir
    return $build_dir/$name.odb
}

proc read_libraries {{only {}}} {
    global corners corner_lib
    set used [expr {[llength $only] ? $only : $corners}]
    define_corners {*}$used
    foreach corner $used {
        foreach lib $corner_lib($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Read an SDC and fail on any warning it raises, such as a name that matches nothing.
proc read_constraints {{sdc ""}} {
    global flow_sdc
    if {$sdc eq ""} {
        set sdc $flow_sdc
    }
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    set warnings [regexp -all -inline -line {^.*\[WARNING.*$} $log]
    if {[llength $warnings]} {
        error "$sdc raised [llength $warnings] warnings, which the flow treats as errors"
    }
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
}

proc apply_dont_use {} {
    global dont_use_place
    foreach pattern $dont_use_place {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

proc free_hold_cells {} {
    global hold_cells
    foreach cell $hold_cells {
        set found [get_lib_cells -quiet */${cell}_ASAP7_75t_*]
        if {[llength $found]} {
            unset_dont_use $found
        }
    }
}

# Each endpoint gets at most this many repair passes. Without a limit,
# repair_timing spent over ten minutes on its first endpoint, a path that no
# sizing could fix, and had not reached the second.
set repair_passes 100

proc repair_setup {{margin ""}} {
    global setup_margin repair_tns_percent repair_passes
    if {$margin eq ""} {
        set margin $setup_margin
    }
    repair_timing -setup -setup_margin $margin -repair_tns $repair_tns_percent -max_passes $repair_passes
}

proc repair_electrical {} {
    global electrical_margin
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
}

proc repair_hold {} {
    global hold_margin repair_passes
    free_hold_cells
    repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes
}

proc open_stage {name {corners {}}} {
    read_libraries $corners
    read_db [stage_db $name]
    read_constraints
    set_parasitics
    apply_dont_use
}

proc save_stage {name} {
    puts "saving [stage_db $name]"
    write_db [stage_db $name]
}

proc report_file {name} {
    global build_dir
    file mkdir $build_dir/reports
    return $build_dir/reports/$name
}

# Fail on any endpoint that no constraint reaches.
proc check_constrained {} {
    utl::redirectStringBegin
    check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {[string trim $log] ne ""} {
        error "check_setup found problems"
    }
}

proc report_slack {stage} {
    puts "$stage: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
}

# Fail on a macro off the manufacturing grid, outside the core, unfixed or overlapping another.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is not fixed ([$inst getPlacementStatus])"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend problems "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach problem $problems {
        puts "macro check: $problem"
    }
    if {[llength $problems]} {
        error "[llength $problems] macro placement problems"
    }
    puts "macro check: [expr {[llength $boxes] / 2}] macros fixed, on grid, inside the core and apart"
}

proc report_timing_summary {stage} {
    set file [report_file $stage.timing.txt]
    report_worst_slack -max > $file
    report_tns >> $file
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
    report_slack $stage
}
