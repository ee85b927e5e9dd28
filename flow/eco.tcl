source [file join [file dirname [info script]] design.tcl]
set ::clock_tree_built 1
load_stage route
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

# extracted parasitics reach the timer through a spef file
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
proc time_extracted {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::build/$name.spef
    read_spef $::build/$name.spef
}
time_extracted eco_before
report_scenes eco_before

# The stage repairs only what the extracted layout still misses, and
# otherwise passes the routed database through unchanged.
set missed 0
foreach side {max min} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    if {[lindex $text end] < 0.0} { set missed 1 }
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical [regexp -all -line {VIOLATED} $text]
puts "eco: timing missed $missed, electrical violations $electrical"

if {$missed} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.02
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    global_connect
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    time_extracted eco_after
    report_scenes eco_after
}

write_db $build/eco.odb
