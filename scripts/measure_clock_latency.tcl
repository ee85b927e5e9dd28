set corner $::env(CORNER)
source [file join [file dirname [info script]] measure_views.tcl]

set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set spef_file $::env(SPEF_FILE)
foreach file [list $def_file $sdc_file] {
    if {![file readable $file]} { error "cannot read $file" }
}
read_def $def_file

# Every set_max_transition call is recorded as the constraints run, so that a
# clock-path limit is found with its value and clocks resolved, whether it
# is written with a variable, split over lines or in a sourced file.
set transition_calls {}
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
    lappend ::transition_calls $args
    uplevel 1 [list timer_set_max_transition {*}$args]
}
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

# A spare flop's clock pin is driven by a low tie cell until a fix uses it.
proc clock_tied_low {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} { return 1 }
    }
    return 0
}

# insertion delay to every flop and SRAM clock pin
# The limit is the slow corner's, and the fast corner's range is reported for
# the integration notes.
set latency_limit 2.7
set judged_clocks [expr {$corner eq "slow" ? {pix_clk} : {}}]
if {$::env(JUDGE_LATENCY)} {
    set arrivals [dict create]
    set unclocked {}
    set tied 0
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            if {[clock_tied_low $pin]} {
                incr tied
            } else {
                lappend unclocked [get_full_name $pin]
            }
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        foreach clock $clocks {
            dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
        }
    }
    if {$tied} {
        puts "$tied spare flops with the clock pin tied low, left out"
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

    # insertion range of each kind of sink
    # The SRAM clocks join the tree above the flops' leaf nets, so the range
    # over all sinks hides the skew among the flops. The clock gates' own
    # clock pins are given as well, since they stand between trunk and flops.
    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
        set kind [expr {$master in $sram_masters ? "SRAMs" : "flops"}]
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [list [get_name $clock] $kind] [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
    }
    foreach instance [get_cells -hierarchical *] {
        if {![get_property [get_property $instance liberty_cell] is_clock_gate]} continue
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            foreach clock [get_property $pin clocks] {
                dict lappend sinks [list [get_name $clock] gates] [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
            }
        }
    }
    foreach clock [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]] {
        set ranges [dict create]
        foreach {kind label} {flops flops SRAMs SRAMs gates "clock gates"} {
            if {![dict exists $sinks [list $clock $kind]]} continue
            set sorted [lsort -real -index 0 [dict get $sinks [list $clock $kind]]]
            set earliest [lindex $sorted 0 0]
            set latest [lindex $sorted end 0]
            puts [format "%-8s %-12s %5d pins, %.3f to %.3f ns, spread %.3f ns" $clock $label [llength $sorted] \
                $earliest $latest [expr {$latest - $earliest}]]
            dict set ranges $kind [list $earliest $latest]
            if {$kind eq "SRAMs"} {
                foreach item $sorted {
                    puts [format "         %.3f ns at %s" {*}$item]
                }
            }
        }
        if {[dict exists $ranges flops] && [dict exists $ranges SRAMs]} {
            lassign [dict get $ranges flops] flop_earliest flop_latest
            lassign [dict get $ranges SRAMs] sram_earliest sram_latest
            puts [format "%-8s SRAM clocks lead the flops by %.3f to %.3f ns" $clock \
                [expr {$flop_earliest - $sram_latest}] [expr {$flop_latest - $sram_earliest}]]
        }
    }
}

# clock-path slew, only where the constraints set a limit on it
# As in the timer, a later limit replaces an earlier one for the same clock
# and edge. A limit whose objects are not clocks is taken for every clock.
set slew_limits [dict create]
foreach call $transition_calls {
    set edges {rise fall}
    set clock_path 0
    set words {}
    foreach word $call {
        switch -- $word {
            -clock_path { set clock_path 1 }
            -data_path { }
            -rise { set edges rise }
            -fall { set edges fall }
            default { lappend words $word }
        }
    }
    if {!$clock_path} continue
    lassign $words value objects
    set clock_names {}
    foreach object $objects {
        if {[catch {get_name $object} name] || [llength [get_clocks -quiet $name]] == 0} {
            set clock_names [lmap clock [all_clocks] {get_name $clock}]
            break
        }
        lappend clock_names $name
    }
    if {[llength $clock_names] == 0} {
        puts "set_max_transition $value -clock_path names no clock, taken for every clock"
        set clock_names [lmap clock [all_clocks] {get_name $clock}]
    }
    foreach name $clock_names {
        foreach edge $edges {
            dict set slew_limits $name $edge $value
        }
    }
}
# a limit in the text that no recorded call gave would otherwise pass unseen
set handle [open $sdc_file]
set text [read $handle]
close $handle
if {[dict size $slew_limits] == 0 && [regexp -line {^\s*set_max_transition\s.*-clock_path} [string map [list "\\\n" " "] $text]]} {
    puts "$sdc_file sets a clock-path slew limit that was not recorded as it was read  FAIL"
    incr failures
} elseif {[dict size $slew_limits] == 0} {
    puts "no clock-path slew limit in $sdc_file, clock slew not judged"
} else {
    dict for {name limits} $slew_limits {
        puts "clock-path slew limit of $name: [join [lmap {edge value} $limits {format "%s %.3f ns" $edge $value}] ", "]"
    }
    set tree_pins {}
    foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
        if {[llength [get_property $pin clocks]]} { lappend tree_pins $pin }
    }
    set over {}
    set worst 0.0
    set judged 0
    set tightest inf
    foreach pin $tree_pins {
        set limits {}
        foreach clock [get_property $pin clocks] {
            if {[dict exists $slew_limits [get_name $clock]]} {
                lappend limits {*}[dict get $slew_limits [get_name $clock]]
            }
        }
        if {[llength $limits] == 0} continue
        incr judged
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            set worst [expr {max($worst, $slew)}]
            foreach {limit_edge limit} $limits {
                if {$limit_edge ne $edge} continue
                set tightest [expr {min($tightest, $limit)}]
                if {$slew > $limit} { lappend over [list $slew $limit $edge [get_full_name $pin]] }
            }
        }
    }
    set met [expr {[llength $over] == 0}]
    puts [format "clock slew at %d clock tree pins, worst %.3f ns, limit %.3f ns%s" $judged $worst \
        $tightest [expr {$met ? "" : "  FAIL"}]]
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
        puts [format "         %.3f ns over %.3f ns (%s) at %s" {*}$item]
    }
    if {!$met} { incr failures }
}

if {$failures} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
