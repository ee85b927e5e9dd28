set corner $::env(CORNER)
source [file join [file dirname [info script]] measure_views.tcl]
set conditions [dict get {typical {1.20 V, 25 C} slow {1.08 V, 125 C} fast {1.32 V, -40 C}} $corner]

# the typical reports keep their plain names, the hand-off's first set
set suffix [expr {$corner eq "typical" ? "" : "_$corner"}]

set bench_log $::env(BENCH_LOG)
set sdc_file $::env(SDC_FILE)
set spef_file $::env(SPEF_FILE)
set windows $::env(WINDOWS)
set saif_scope [expr {[info exists ::env(SAIF_SCOPE)] ? $::env(SAIF_SCOPE) : "tb/dut"}]

# workload windows, as the testbench prints them
if {![file readable $bench_log]} { error "cannot read $bench_log" }
set handle [open $bench_log]
set text [read $handle]
close $handle
if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
    error "the workload did not pass on the netlist, see $bench_log"
}
set figures [dict create]
foreach {line name value} [regexp -all -inline -line {^FIGURE (\w+) (\S+)$} $text] {
    dict set figures $name $value
}

# design and parasitics
# Without a SPEF the placed design is read with wires estimated from the
# placement, which serves only while the routed layout does not exist yet.
if {$spef_file ne ""} {
    read_verilog $::env(NETLIST_FILE)
    link_design $design_name
    read_sdc $sdc_file
    if {![file readable $spef_file]} { error "cannot read $spef_file" }
    read_spef $spef_file
    set_propagated_clock [all_clocks]
    set parasitics "extracted ($spef_file)"
    set design $::env(NETLIST_FILE)
} else {
    read_def $::env(DEF_FILE)
    read_sdc $sdc_file
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement, not extracted"
    set design $::env(DEF_FILE)
}
puts "standard-cell power of $design at the $corner corner ($conditions), parasitics $parasitics"

# Activity comes from the simulation of every standard cell's pins. The SRAM
# models give none, which leaves only the macros' own power estimated.
proc annotate {saif_file} {
    if {![file readable $saif_file]} { error "cannot read $saif_file" }
    set handle [open $saif_file]
    set header [read $handle 2000]
    close $handle
    if {![regexp {\(TIMESCALE (\d+) (\w+)\)} $header -> number unit] || ![regexp {\(DURATION (\d+)\)} $header -> duration]} {
        error "$saif_file has no time scale or duration"
    }
    read_saif -scope $::saif_scope $saif_file
    set unknown {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property [get_property [get_property $pin instance] liberty_cell] name] in $::sram_masters} continue
        if {[lindex [get_property $pin activity] 2] ni {saif clock}} { lappend unknown [get_full_name $pin] }
    }
    if {[llength $unknown]} {
        error "$saif_file gives no activity for [llength $unknown] standard-cell pins, such as [lrange $unknown 0 4]"
    }
    expr {$duration * $number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}
}

# groups of the power report, in watts
# Each report opens with what it was computed from, so that it can be read
# on its own in the hand-off.
proc power_groups {window from to saif_file} {
    set report [file join $::env(RESULT_DIR) power_$window$::suffix.rpt]
    with_output_to_variable text {report_power -digits 6}
    set handle [open $report w]
    puts $handle "design      $::design_name, $::design"
    puts $handle [format "window      %s, %.1f to %.1f ns of the workload testbench run" $window $from $to]
    puts $handle "activity    $saif_file, from a delay-free simulation of the netlist, so glitches are left out"
    puts $handle "corner      $::corner, $::conditions"
    puts $handle "liberty     [join $::liberty_files "\n            "]"
    puts $handle "parasitics  $::parasitics"
    puts $handle "groups      Macro is the six SRAMs, reported apart. The targets count standard-cell"
    puts $handle "            power, the total less the Macro and Pad groups."
    puts $handle ""
    puts $handle $text
    close $handle
    set groups [dict create]
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value]} {
            error "no $group row in $report"
        }
        dict set groups $group $value
    }
    return $groups
}

# Each instance's power, when INSTANCE_POWER is 1, goes to a TSV beside the
# window's report. The group column follows the report's own rule: a cell
# whose every output is on a clock network (a cell without outputs too)
# counts as Clock, ahead of Sequential.
set instance_power [expr {[info exists ::env(INSTANCE_POWER)] && $::env(INSTANCE_POWER) eq "1"}]
if {$instance_power} {
    set cells [get_cells *]
    set clock_outputs [dict create]
    set other_outputs [dict create]
    foreach pin [get_pins -hierarchical * -filter "direction==output"] {
        set name [get_full_name [get_property $pin instance]]
        if {[sta::is_clock $pin]} {
            dict set clock_outputs $name 1
        } else {
            dict set other_outputs $name 1
        }
    }
    set instance_rows [dict create]
    foreach cell $cells {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {$master in $sram_masters || [get_property $cell is_macro] || [get_property $cell is_memory]} {
            set group Macro
        } elseif {![dict exists $other_outputs $name]} {
            set group Clock
        } elseif {[get_property $cell is_sequential]} {
            set group Sequential
        } else {
            set group Combinational
        }
        dict set instance_rows $name [list $master $group [dict exists $clock_outputs $name]]
    }
}

proc write_instance_power {window} {
    set table [file join $::env(RESULT_DIR) power_$window$::suffix.tsv]
    with_output_to_variable text {report_power -instances $::cells -digits 6}
    set handle [open $table w]
    puts $handle "instance\tmaster\tgroup\tclock_output\tinternal\tswitching\tleakage\ttotal"
    set count 0
    foreach {line internal switching leakage total name} \
        [regexp -all -inline -line {^\s*(\S+e[-+]\d+) (\S+e[-+]\d+) (\S+e[-+]\d+) (\S+e[-+]\d+) (\S+)$} $text] {
        set name [string map {\\ ""} $name]
        lassign [dict get $::instance_rows $name] master group clock_output
        puts $handle [join [list $name $master $group $clock_output $internal $switching $leakage $total] \t]
        incr count
    }
    close $handle
    if {$count != [llength $::cells]} {
        error "$table holds $count instances of [llength $::cells]"
    }
    puts "wrote $table, $count instances"
}

set power [dict create]
foreach {window saif_file} $windows {
    foreach edge {from to} {
        if {![dict exists $figures ${window}_${edge}_ns]} { error "the workload printed no ${window}_${edge}_ns" }
    }
    set from [dict get $figures ${window}_from_ns]
    set to [dict get $figures ${window}_to_ns]
    set length [annotate $saif_file]
    if {abs($length - ($to - $from)) > 8.4} {
        error [format "%s covers %.1f ns, the %s window %.1f ns" $saif_file $length $window [expr {$to - $from}]]
    }
    set groups [power_groups $window $from $to $saif_file]
    if {$instance_power} { write_instance_power $window }
    dict set power $window [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    puts [format "%-8s %9.1f to %9.1f ns  %8.3f mW (clock %.3f, sequential %.3f, combinational %.3f)" \
        $window $from $to [expr {[dict get $power $window] * 1e3}] [expr {[dict get $groups Clock] * 1e3}] \
        [expr {[dict get $groups Sequential] * 1e3}] [expr {[dict get $groups Combinational] * 1e3}]]
}

set failures 0
set summary [open [file join $::env(RESULT_DIR) power_summary_$corner.rpt] w]
puts $summary "standard-cell power of $design at the $corner corner ($conditions), parasitics $parasitics"
foreach window {full partial idle} {
    puts $summary [format "%-8s %8.3f mW  (power_%s%s.rpt)" $window [expr {[dict get $power $window] * 1e3}] $window $suffix]
}
foreach {window limit} {idle 0.15 partial 0.40} {
    set ratio [expr {[dict get $power $window] / [dict get $power full]}]
    set met [expr {$ratio <= $limit}]
    if {!$met} { incr failures }
    set line [format "%-8s / full %6.1f%%  limit %2.0f%%%s" $window [expr {100.0 * $ratio}] [expr {100.0 * $limit}] \
        [expr {$met ? "" : "  FAIL"}]]
    puts $line
    puts $summary $line
}
close $summary

if {$failures} {
    puts "POWER FAIL ($corner)"
    exit 1
}
puts "POWER PASS ($corner)"
