# Synthesis

yosys -import
source flow/setup.tcl

set rtl [expr {[info exists ::env(FLOW_RTL)] ? $::env(FLOW_RTL) : [lsort [glob rtl/*.v]]}]
set out $build_dir/1_synth.v
set report_dir $build_dir/reports
file mkdir $report_dir

# read cells and macros as black boxes
foreach lib [concat $synth_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL
set blackboxes {}
foreach master $macro_masters {
    lappend blackboxes --blackboxed-module $master
}
set parameters {}
if {[info exists ::env(FLOW_REORDER_DEPTH)] && $::env(FLOW_REORDER_DEPTH) ne ""} {
    lappend parameters -G REORDER_DEPTH=$::env(FLOW_REORDER_DEPTH)
}
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$parameters {*}$blackboxes {*}$rtl
setattr -unset init
hierarchy -check -top $design

# Keep the BIST broadcast stages and the collars' compare pipelines apart.
# Their registers have equal inputs in every collar, and merged they left one
# flop in a south-west collar driving the compare of all 18 across the die.
yosys proc
setattr -set keep 1 w:u_mbist_pipe_*.* w:*.u_collar.* %u %ci1 {t:$*dff*} %i

# elaborate and flatten
synth -top $design -flatten -run :fine -noabc -extra-map $kogge_stone
synth -top $design -run fine: -noabc -extra-map $kogge_stone
chformal -remove
delete t:\$print

# name each flop after its register bit
splitnets
yosys rename -wire
opt -purge

# map flops and logic
set dont_use_args {}
foreach cell $dont_use_synth {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $synth_dff_lib {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $min_buf 0]"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $synth_libs {
    lappend lib_args -liberty $lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# tidy the netlist for OpenROAD
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$min_buf

# check and report
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out
