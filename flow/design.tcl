set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
source [file join [file dirname [info script]] libraries.tcl]

# the cells that the kit marks unusable
set_dont_use {sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(SDC_FILE)
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc fail_on_unconstrained {report} {
    check_setup -unconstrained_endpoints -verbose > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        error "unconstrained endpoints, see $report"
    }
}

proc fail_on_supply {args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::build/grid_$net.rpt {*}$args
    }
}

proc fail_on_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro [$inst getName] lies outside the die"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}

# a point 1 um beyond the halo of a macro, in front of one of its pins, in
# database units
proc in_front_of {term halo} {
    set box [[$term getInst] getBBox]
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {round(($halo + 1.0) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    switch [lindex [lsort -stride 2 -integer -index 0 $edges] 1] {
        west { return [list [expr {[$box xMin] - $gap}] $y] }
        east { return [list [expr {[$box xMax] + $gap}] $y] }
        south { return [list $x [expr {[$box yMin] - $gap}]] }
        north { return [list $x [expr {[$box yMax] + $gap}]] }
    }
}
