set corner $::env(CORNER)
source [file join [file dirname [info script]] measure_views.tcl]
set conditions [dict get {typical {1.20 V, 25 C} slow {1.08 V, 125 C} fast {1.32 V, -40 C}} $corner]
set supply [dict get {typical 1.20 slow 1.08 fast 1.32} $corner]
set result_dir $::env(RESULT_DIR)
set windows $::env(WINDOWS)

# layout, constraints of the mode and parasitics
# The DEF brings the supply grid for the drop, and the layer resistances are
# those of the technology LEF.
set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set spef_file $::env(SPEF_FILE)
foreach file [list $def_file $sdc_file $spef_file] {
    if {![file readable $file]} { error "cannot read $file" }
}
read_def $def_file
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]
puts "power of $def_file in [file rootname [file tail $sdc_file]] mode at the $corner corner ($conditions), parasitics $spef_file"

proc saif_length {saif_file} {
    if {![file readable $saif_file]} { error "cannot read $saif_file" }
    set handle [open $saif_file]
    set header [read $handle 2000]
    close $handle
    if {![regexp {\(TIMESCALE (\d+) (\w+)\)} $header -> number unit] || ![regexp {\(DURATION (\d+)\)} $header -> duration]} {
        error "$saif_file has no time scale or duration"
    }
    expr {$duration * $number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}
}

# Time at an unknown value counts as no activity, so a run from an unknown
# start would give too little power.
proc unknown_nets {saif_file} {
    set handle [open $saif_file]
    set text [read $handle]
    close $handle
    regexp -all {\(TX [1-9]} $text
}

# Every standard-cell pin must take its activity from the file, since a pin
# left to the default rate would hide part of the shift.
proc annotate {saif_file} {
    read_saif -scope tb/dut $saif_file
    set unknown {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property [get_property [get_property $pin instance] liberty_cell] name] in $::sram_masters} continue
        if {[lindex [get_property $pin activity] 2] ni {saif clock}} { lappend unknown [get_full_name $pin] }
    }
    if {[llength $unknown]} {
        error "$saif_file gives no activity for [llength $unknown] standard-cell pins, such as [lrange $unknown 0 4]"
    }
}

# groups of the power report, in watts
proc power_groups {report window from to saif_file} {
    with_output_to_variable text {report_power -digits 6}
    set handle [open $report w]
    puts $handle "design      $::design_name, $::def_file"
    puts $handle "mode        $::sdc_file"
    puts $handle [format "window      %s, %.1f to %.1f ns of the scan shift simulation" $window $from $to]
    puts $handle "activity    $saif_file, from a delay-free simulation of the netlist, so glitches are left out"
    puts $handle "corner      $::corner, $::conditions"
    puts $handle "liberty     [join $::liberty_files "\n            "]"
    puts $handle "parasitics  $::spef_file"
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

# static drop of one supply net at the power of every instance, macros
# included, fed over the whole of its TopMetal2 straps, which are the
# block's supply pins
proc supply_drop {net window} {
    set stem [file join $::result_dir ir_${window}_${net}_$::corner]
    with_output_to_variable text {
        analyze_power_grid -net $net -source_type FULL -voltage_file $stem.voltage.csv
    }
    set handle [open $stem.rpt w]
    puts $handle $text
    close $handle
    if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+)} $text -> drop]} { error "no worst drop for $net in $stem.rpt" }
    if {![regexp -line {^Total power\s*:\s*(\S+)} $text -> total]} { error "no total power for $net in $stem.rpt" }
    return [list $drop $total]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# the specification's limit of the static drop, which holds in every mode
set drop_limit [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 3.0}]
set failures 0

set summary [open [file join $result_dir shift_power_summary_$corner.rpt] w]
puts $summary "power of $def_file in [file rootname [file tail $sdc_file]] mode at the $corner corner ($conditions)"

# A window that ends at "end" takes the whole file. Any other must be covered
# by its file to within one shift period.
foreach {window saif_file from to} $windows {
    set length [saif_length $saif_file]
    if {$to eq "end"} { set to [expr {$from + $length}] }
    if {abs($length - ($to - $from)) > 40.0} {
        error [format "%s covers %.1f ns, the %s window %.1f ns" $saif_file $length $window [expr {$to - $from}]]
    }
    set unknown [unknown_nets $saif_file]
    if {$unknown} { error "$saif_file holds $unknown nets that are unknown for part of the $window window" }
    annotate $saif_file
    set groups [power_groups [file join $result_dir shift_power_${window}_$corner.rpt] $window $from $to $saif_file]
    set cells [expr {([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]) * 1e3}]
    set line [format "%-6s %8.1f to %8.1f ns  standard cells %7.3f mW (clock %.3f, sequential %.3f, combinational %.3f), macros %.3f mW" \
        $window $from $to $cells [expr {[dict get $groups Clock] * 1e3}] [expr {[dict get $groups Sequential] * 1e3}] \
        [expr {[dict get $groups Combinational] * 1e3}] [expr {[dict get $groups Macro] * 1e3}]]
    puts $line
    puts $summary $line
    foreach net {VDD VSS} {
        lassign [supply_drop $net $window] drop total
        set percent [expr {100.0 * $drop / $supply}]
        set met [expr {$percent <= $drop_limit}]
        if {!$met} { incr failures }
        set line [format "%-6s %s worst static drop %.3f mV, %.3f%% of %.2f V, at %.3f mW of every instance, limit %g%%%s" \
            $window $net [expr {$drop * 1e3}] $percent $supply [expr {$total * 1e3}] $drop_limit [expr {$met ? "" : "  FAIL"}]]
        puts $line
        puts $summary $line
    }
}
close $summary

if {$failures} {
    puts "SHIFT POWER FAIL ($corner)"
    exit 1
}
puts "SHIFT POWER PASS ($corner)"
