# Flow settings

# design and folders
set design dptun_rx
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
# threads of every OpenROAD run, pinned so that runs repeat exactly
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# platform
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# threshold flavours, first one gives the flops, taps and clock buffers
set vt_tags {L R SL}
set vt_primary L
set vt_limited SL

proc corner_libs {corner tags} {
    global lib_dir
    set files {}
    foreach tag $tags {
        set vt ${tag}VT
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# macros: one typical view each
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $lef_dir/$master.lef
}

# corners: slow for setup, fast for hold, placement at the slow one alone
set corners {slow fast}
set place_corners {slow}
set corner_lib(slow) [concat [corner_libs SS $vt_tags] $macro_libs]
set corner_lib(fast) [concat [corner_libs FF $vt_tags] $macro_libs]
set synth_libs [corner_libs SS {L R}]
set synth_dff_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# cells kept out of mapping and repair
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* ICG*}
set dont_use_synth [concat $dont_use_common SDF*]
set dont_use_place $dont_use_common
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# cells named by the flow
set tap_cell TAPCELL_ASAP7_75t_$vt_primary
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set min_buf {BUFx2_ASAP7_75t_L A Y}
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set fill_cells {}
foreach tag $vt_tags {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}

# synthesis
set clock_period_ps 800
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# floorplan, core outline fixed once the RTL is frozen (width and height in um)
set utilization 0.53
set aspect 1.5
set core_fixed {182.736 274.320}
set core_margin 2.16
set snap_x 0.432
set snap_y 2.16
set macro_area_planned 14366.0
set macro_channel 14.0
# Stacked macros stand two rows apart: the SRAMs' lowest pins lie 48 nm above
# their bottom edge, which M4 spacing to the abutting macro's obstruction fails.
set macro_stack_gap 0.54
set west_band 30.0
set reorder_offset 30.0
set macro_halo 2.0

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set west_pin_layers {M4 M6}
set north_pin_layers {M5 M7}

# placement and repair
set place_density 0.60
# Repair margins (ps) after the clock tree, from the correlation of each
# stage's view with sign-off's (runs/correlation.rst, Stage views and
# margins): the global-route view reads setup up to 23.0 ps better than
# sign-off at the 99th percentile of register paths, and hold up to 5.9 ps.
# On top of that gap the block keeps its own margin of 10 ps in setup and
# 5 ps in hold at sign-off (runs/margins.rst), so setup repairs to 33 ps. Hold
# keeps 15 ps, which covers the 5.9 ps gap, the 5 ps margin, and the few ps by
# which a top level's flat timing can read hold inside a block worse than the
# block alone. Placement repair works on estimated wires and ideal clocks and
# keeps none.
set setup_margin_place 0
set setup_margin 33
set hold_margin 15
# Pass-1 left 9 pins at 0.3325 ns of the 0.32 ns slew limit, so repair_design
# keeps slew and load this many percent inside their limits.
set electrical_margin 10
set repair_tns_percent 20

# clock tree
set macro_clock_pins {clk wclk rclk}
set clock_root_buffer BUFx12_ASAP7_75t_$vt_primary
set clock_buffers [list BUFx4_ASAP7_75t_$vt_primary BUFx8_ASAP7_75t_$vt_primary BUFx12_ASAP7_75t_$vt_primary]
set clock_wire_layer M5
set macro_leaf_buffer BUFx16f_ASAP7_75t_$vt_primary

# routing
set routing_adjustment 0.25
set route_iterations 64

# streaming
set cell_gds {}
foreach tag $vt_tags {
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set layer_rc_above {M8 8.4e-3 M9 8.9e-3}
