# Worst setup endpoints with their threshold mix

source flow/lib.tcl
set database $::env(CHECK_DB)
set count [expr {[info exists ::env(CHECK_COUNT)] ? $::env(CHECK_COUNT) : 50}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {![file exists $database]} {
    error "worst_endpoints: $database not found"
}
puts "worst_endpoints: $database, $mode mode, slow corner, $count endpoints"

read_libraries slow
read_db $database
if {![string match 3_* [file rootname [file tail $database]]]} {
    set ::clock_tree_built 1
}
read_constraints constraints/$mode.sdc
set_parasitics
estimate_parasitics -placement

# one line per endpoint: slack, cells on the data path, SLVT among them, start and end
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    error "worst_endpoints: no path found"
}
foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set name [get_full_name $inst]
        if {[lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
    }
    set slvt 0
    foreach name $cells {
        if {[string match *_ASAP7_75t_SL [get_property [get_cells $name] ref_name]]} {
            incr slvt
        }
    }
    puts [format "endpoint: %8.1f ps %3d cells %3d SLVT  %s -> %s" [get_property $path slack] [llength $cells] $slvt \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
