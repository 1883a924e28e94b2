# Scan flop swap

source flow/lib.tcl
read_db [stage_db 2_4_pdn]

set block [ord::get_db_block]
set db [ord::get_db]

# scan_replace crashes on this kit, so each plain flop is rebuilt as its scan
# twin in place, with the same name and nets. SI loops back to the flop's own
# QN until the chains are stitched by location, so that no endpoint is left
# unconstrained.
set twins {}
foreach {plain scan} $scan_twin {
    foreach tag $vt_tags {
        set master [$db findMaster ${scan}_ASAP7_75t_$tag]
        if {$master eq "NULL"} {
            error "scan twin ${scan}_ASAP7_75t_$tag not found"
        }
        dict set twins ${plain}_ASAP7_75t_$tag $master
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
        if {[string match DFF* $plain]} {
            lappend kept "[$inst getName] ($plain)"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [dict get $twins $plain] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {![dict exists $nets QN]} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$scan findITerm QN] connect $output
        dict set nets QN $output
    }
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect

puts "scan: $swapped flops swapped for their scan twins, [llength $kept] kept"
foreach entry $kept {
    puts "scan: kept $entry"
}

save_stage 2_5_scan
