set corner $::env(CORNER)
source [file join [file dirname [info script]] measure_views.tcl]

set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set spef_file $::env(SPEF_FILE)
foreach file [list $def_file $sdc_file] {
    if {![file readable $file]} { error "cannot read $file" }
}
read_def $def_file
read_sdc $sdc_file

# parasitics
# Without a SPEF the wires are estimated from the placement, which serves only
# while the routed layout does not exist yet.
if {$spef_file ne ""} {
    if {![file readable $spef_file]} { error "cannot read $spef_file" }
    read_spef $spef_file
    set parasitics "extracted ($spef_file)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement, not extracted"
}
set_propagated_clock [all_clocks]
puts "clock tree of $def_file at the $corner corner under $sdc_file, parasitics $parasitics"

set failures 0

# insertion delay to every flop and SRAM clock pin
# The limit is the slow corner's, and the fast corner's range is reported for
# the integration notes.
set latency_limit 2.7
set judged_clocks [expr {$corner eq "slow" ? {pix_clk} : {}}]
if {$::env(JUDGE_LATENCY)} {
    set arrivals [dict create]
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        foreach clock $clocks {
            dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
        }
    }
    if {[llength $unclocked]} {
        puts "[llength $unclocked] register clock pins reached by no clock: [lrange $unclocked 0 4]"
        incr failures
    }
    foreach clock [lsort [dict keys $arrivals]] {
        set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
        set earliest [lindex $sorted 0]
        set latest [lindex $sorted end]
        set judged [expr {$clock in $judged_clocks}]
        set met [expr {!$judged || [lindex $latest 0] <= $latency_limit}]
        puts [format "%-8s %5d clock pins, insertion delay %.3f to %.3f ns (latest %s)%s" $clock [llength $sorted] \
            [lindex $earliest 0] [lindex $latest 0] [lindex $latest 1] \
            [expr {$judged ? [format ", limit %.1f ns%s" $latency_limit [expr {$met ? "" : "  FAIL"}]] : ""}]]
        if {!$met} {
            incr failures
            foreach item [lrange [lreverse $sorted] 0 4] {
                puts [format "         %.3f ns at %s" {*}$item]
            }
        }
    }
    foreach clock $judged_clocks {
        if {![dict exists $arrivals $clock]} {
            puts "no clock pin of $clock found"
            incr failures
        }
    }
}

# clock-path slew, only where the constraints set a limit on it
set handle [open $sdc_file]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set slew_limits {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
        foreach word [lrange $line 1 end] {
            if {[string is double -strict $word]} { lappend slew_limits $word; break }
        }
    }
}
if {[llength $slew_limits] == 0} {
    puts "no clock-path slew limit in $sdc_file, clock slew not judged"
} else {
    set slew_limit [tcl::mathfunc::min {*}$slew_limits]
    set tree_pins {}
    foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
        if {[llength [get_property $pin clocks]]} { lappend tree_pins $pin }
    }
    set over {}
    set worst 0.0
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_limit} { lappend over [list $slew [get_full_name $pin]] }
    }
    set met [expr {[llength $over] == 0}]
    puts [format "clock slew at %d clock tree pins, worst %.3f ns, limit %.3f ns%s" [llength $tree_pins] $worst \
        $slew_limit [expr {$met ? "" : "  FAIL"}]]
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
        puts [format "         %.3f ns at %s" {*}$item]
    }
    if {!$met} { incr failures }
}

if {$failures} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
