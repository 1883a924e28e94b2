# dptun_rx constraints for every mode

source /opt/signoff/sdc.tcl

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set tree_built 1
} else {
    set tree_built 0
}

# clk_core
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set hclk_period 10000
    set core_setup_margin 75
} else {
    set core_period 800
    set hclk_period 2500
    set core_setup_margin 24
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
switch $sdc_mode {
    func {
        # Functional mode holds every test pin inactive.
        set_case_analysis 0 [get_ports {test_mode scan_en mbist_en}]
    }
    bist {
        # BIST mode enables the tester start pin, scan stays off.
        set_case_analysis 0 [get_ports {test_mode scan_en}]
        # The tester holds mbist_en high for the whole BIST run.
        set_case_analysis 1 [get_ports mbist_en]
    }
    shift {
        # Shift mode holds scan enable and the reset bypass on.
        set_case_analysis 1 [get_ports {test_mode scan_en}]
        # The tester keeps mbist_en low while it shifts.
        set_case_analysis 0 [get_ports mbist_en]
    }
    flow {
        # The flow leaves the test pins free so that shift paths are repaired too.
        # They are static in every mode, so hold on their fanout is not repaired.
        set test_pins [get_ports {test_mode scan_en mbist_en}]
        set_input_delay -clock clk_core 0 $test_pins
        # The test pins switch only while the tester runs both clocks at 10 ns,
        # so their fanout is timed against that period.
        set_max_delay 10000 -from $test_pins
        # Static pins need no hold check, and repair would only pad their trees.
        set_false_path -hold -from $test_pins
    }
    default {
        error "common.sdc: unknown sdc_mode $sdc_mode"
    }
}

# fabric drivers and loads
# The block's timing views are written without the driver, because
# write_timing_model would count it into every arc from a port.
if {![info exists ::sdc_timing_view] || !$::sdc_timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64}]
# The macros have only a typical view, so their delays carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# lane ingress, west
set core_outside [at_mean_arrival clk_core]
set lane_in [get_ports {lane0_* lane1_* lane2_*}]
set_input_delay {*}$core_outside -max 360 $lane_in
set_input_delay {*}$core_outside -min 0 $lane_in

# stream egress, west
set_input_delay {*}$core_outside -max 320 [get_ports strm_ready]
set_input_delay {*}$core_outside -min 0 [get_ports strm_ready]
set strm_out [get_ports {strm_valid strm_data* strm_be* strm_sop strm_eop strm_id*}]
set_output_delay {*}$core_outside -max 320 $strm_out
set_output_delay {*}$core_outside -min 0 $strm_out

# audio egress, west
set aud_in [get_ports {aud0_ready aud1_ready aud2_ready aud3_ready}]
set_input_delay {*}$core_outside -max 400 $aud_in
set_input_delay {*}$core_outside -min 0 $aud_in
set aud_out [get_ports {aud*_valid aud*_data* aud*_pair*}]
set_output_delay {*}$core_outside -max 400 $aud_out
set_output_delay {*}$core_outside -min 0 $aud_out

# SDP egress, west
set_input_delay {*}$core_outside -max 440 [get_ports sdp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sdp_ready]
set sdp_out [get_ports {sdp_valid sdp_data* sdp_sop sdp_eop sdp_id*}]
set_output_delay {*}$core_outside -max 440 $sdp_out
set_output_delay {*}$core_outside -min 0 $sdp_out

# AHB-Lite slave, north
set hclk_outside [at_mean_arrival hclk]
set ahb_budget 1000
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$hclk_outside -max $ahb_budget $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set ahb_out [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# BIST status and scan ports, north
set test_budget [expr {$core_period / 2}]
set_output_delay {*}$core_outside -max $test_budget [get_ports {mbist_done mbist_fail scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {mbist_done mbist_fail scan_out*}]
set_input_delay {*}$core_outside -max $test_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
if {$sdc_mode ne "shift"} {
    # Scan data moves only while the tester runs both clocks at 10 ns from one
    # source, so the scan ports are bounded by that period outside shift mode.
    # The SI check is timed even with scan_en at 0, and a chain that starts in
    # hclk would be timed from scan_in on a clk_core edge 100 ps before the
    # next hclk edge.
    set_max_delay 10000 -from [get_ports scan_in*]
    # Nothing outside samples scan_out outside shift mode, same bound.
    set_max_delay 10000 -to [get_ports scan_out*]
}

# asynchronous inputs
# rst_core_n and mbist_start only reach reset and two-flop synchronizers. One
# clk_core period keeps their wire delay out of the first stage's resolution time.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n mbist_start}]
# Hold is meaningless on an asynchronous input, its synchronizer absorbs the release.
set_false_path -hold -from [get_ports {rst_core_n mbist_start}]

# crossings between clk_core and hclk
if {$sdc_mode ne "shift"} {
    # Crossings end at a sync_2ff first stage or at handshake data that is held
    # for at least two destination cycles. One clk_core period, the shorter of the
    # two, bounds the skew between bits so the data settles before the
    # synchronized request arrives.
    set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk_core]
    # Same bound in the other direction, for the status and acknowledge crossings.
    set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks hclk]
    # The synchronizers tolerate any hold, so the crossings carry no hold check.
    set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk_core]
    # Same for the crossings into hclk.
    set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks hclk]
    # hresetn also releases the clk_core reset synchronizer of the handshakes. It
    # arrives after its AHB budget, then one clk_core period bounds its wire.
    set_max_delay [expr {$ahb_budget + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
    # That release is synchronized, so it carries no hold check.
    set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]
}
