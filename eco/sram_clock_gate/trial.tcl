# Gate sizes for the macro clock pins
#
# Replaces each macro clock buffer by one gate a pin on the 1.1 final
# database, places the gates with every 1.1 cell locked, and reports the
# rise arrival and slew at each pin against 1.1's for each gate size, on
# placement-estimated wires, one corner a session.

source flow/lib.tcl
set corner $::env(TRIAL_CORNER)
set corner_lib(typical) [concat [corner_libs TT $vt_tags] $macro_libs]
read_libraries $corner
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics
apply_dont_use
source $::env(TRIAL_GATES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc ps {value} { return [format %.1f $value] }
proc early {pin} { get_property [get_pins $pin] arrival_min_rise }
proc late {pin} { get_property [get_pins $pin] arrival_max_rise }
proc slew {pin} { get_property [get_pins $pin] slew_max_rise }

# Both the 1.1 arrivals and the trial's are on estimated wires, so that the
# change is the gate's and not the estimate's.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
foreach entry $gate_list {
    lassign $entry macro pin
    set base($macro/$pin) [list [early $macro/$pin] [late $macro/$pin]]
    puts "base $corner $macro/$pin early [ps [early $macro/$pin]] late [ps [late $macro/$pin]] slew [ps [slew $macro/$pin]]"
}

# candidate sizes, the widest placed first so that every size fits its site
set sizes {}
foreach vt {L R SL} {
    foreach size {ICGx2 ICGx3 ICGx4 ICGx5 ICGx2p67DC ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC} {
        lappend sizes ${size}_ASAP7_75t_$vt
    }
}
set widest [lindex $sizes 0]
foreach size $sizes {
    if {[[$db findMaster $size] getWidth] > [[$db findMaster $widest] getWidth]} {
        set widest $size
    }
}

# one gate a pin where the buffer stands, on its input net
remove_fillers
set gates {}
set buffers [dict create]
foreach entry $gate_list {
    lassign $entry macro pin gate enable gated_clock
    set clock_pin [[$block findInst $macro] findITerm $pin]
    set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    set inst [odb::dbInst_create $block [$db findMaster $widest] $gate]
    $inst setLocation {*}[$buffer getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect [[$buffer findITerm A] getNet]
    [$inst findITerm ENA] connect [[[$block findInst $macro] findITerm $enable] getNet]
    set net [odb::dbNet_create $block $gated_clock]
    $net setSigType CLOCK
    [$inst findITerm GCLK] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lappend gates [list $inst $macro/$pin]
    dict set buffers [$buffer getName] $buffer
}
dict for {name buffer} $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# place them with every 1.1 cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact [lmap entry $gates {lindex $entry 0}] $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach entry $gates {
    lassign $entry inst pin_name
    lassign [$inst getLocation] x y
    puts [format "site %s %s %d %d" $pin_name [$inst getName] $x $y]
}
estimate_parasitics -placement

# every size in the same sites
foreach size $sizes {
    foreach entry $gates {
        [lindex $entry 0] swapMaster [$db findMaster $size]
    }
    estimate_parasitics -placement
    foreach entry $gates {
        lassign $entry inst pin_name
        lassign $base($pin_name) base_early base_late
        puts "trial $corner $size $pin_name early [ps [early $pin_name]] ([ps [expr {[early $pin_name] - $base_early}]]) late [ps [late $pin_name]] ([ps [expr {[late $pin_name] - $base_late}]]) slew [ps [slew $pin_name]]"
    }
}
