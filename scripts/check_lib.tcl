# Verdicts of the own checks

set misses 0

proc verdict {item ok detail} {
    global misses
    if {$ok} {
        puts "check: $item: ok ($detail)"
    } else {
        puts "check: $item: MISS ($detail)"
        incr misses
    }
}

proc summary {problems good} {
    if {[llength $problems]} {
        set shown [join [lrange $problems 0 3] {; }]
        if {[llength $problems] > 4} {
            append shown "; and [expr {[llength $problems] - 4}] more"
        }
        return $shown
    }
    return $good
}
