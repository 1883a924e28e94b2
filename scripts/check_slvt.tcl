# SLVT share check

set setup [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/setup.tcl"}]
source $setup
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_3_place.odb"}]
set limit 28.0
puts "check_slvt: $database, SLVT at most $limit% of the standard cells"
read_db $database

# count logic cells by threshold flavour, from the master's name, leaving out
# taps, fillers and decaps
set count {}
set area {}
set total 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr count $flavour
    set sum [expr {[dict exists $area $flavour] ? [dict get $area $flavour] : 0}]
    dict set area $flavour [expr {$sum + double([$master getWidth]) * [$master getHeight]}]
    incr total
}
if {[llength $unknown]} {
    puts "check: cells of no known flavour: [lsort -unique $unknown]"
    exit 1
}
if {!$total} {
    puts "check: the database holds no standard cells"
    exit 1
}

set total_area 0
dict for {flavour value} $area {
    set total_area [expr {$total_area + $value}]
}
foreach flavour {L R SL SRAM} name {LVT RVT SLVT SRAM} {
    set cells [expr {[dict exists $count $flavour] ? [dict get $count $flavour] : 0}]
    set share [expr {100.0 * $cells / $total}]
    set area_share [expr {[dict exists $area $flavour] ? 100.0 * [dict get $area $flavour] / $total_area : 0}]
    puts [format "check: %-4s %7d cells, %5.1f%% of cells, %5.1f%% of area" $name $cells $share $area_share]
}
set slvt [expr {[dict exists $count SL] ? [dict get $count SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > $limit} {
    puts [format "check: SLVT share: MISS (%.2f%% of %d cells, limit %.0f%%)" $share $total $limit]
    exit 1
}
puts [format "check: SLVT share: ok (%.2f%% of %d cells, limit %.0f%%)" $share $total $limit]
