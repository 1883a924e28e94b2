# dptun_rx scan shift mode

set sdc_mode shift
source constraints/common.sdc

# Shift mode holds scan_en high, so every scan flop takes its SI input and
# none samples its functional D input. The functional crossings between the
# two clocks end on D pins and are not sampled while the tester shifts; the
# chains' own crossings, through SI and the lockup latches, keep their checks.
foreach {launch capture} {hclk clk_core clk_core hclk} {
    set scan_enables [get_pins -quiet -of_objects [all_registers -clock $capture -edge_triggered] -filter "name==SE"]
    if {[llength $scan_enables]} {
        set scan_d [get_pins -of_objects [get_cells -of_objects $scan_enables] -filter "name==D"]
        # not sampled while scan_en is high, see above
        set_false_path -hold -from [all_registers -clock $launch] -to $scan_d
    }
}
# The tester holds hresetn high while it shifts; its release into the
# clk_core synchronizer carries no hold check, as in the functional modes.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]
