# loads are {iterm x y} items, in database units

# A cluster holds at most size loads and, where reach is given, spans at
# most reach microns of half perimeter.
proc cluster_loads {loads size {reach 0}} {
    set count [llength $loads]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1 && ($reach <= 0 || $count < 2 || [load_span $loads] <= $reach)} { return [list $loads] }
    set groups [expr {max($groups, 2)}]
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {$groups / 2}]
    set cut [expr {int(floor(double($count) * $half / $groups + 0.5))}]
    concat [cluster_loads [lrange $sorted 0 [expr {$cut - 1}]] $size $reach] [cluster_loads [lrange $sorted $cut end] $size $reach]
}

proc load_centre {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    list [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
}

proc load_span {loads} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

