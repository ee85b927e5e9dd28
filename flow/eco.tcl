source [file join [file dirname [info script]] design.tcl]
set ::clock_tree_built 1
load_stage route
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

extract_corners eco_before
report_scenes eco_before

# The stage repairs what the extracted layout still misses, setup below zero
# or hold below the block's margin of 0.1 ns, and otherwise passes the routed
# database through unchanged. The margin covers the sign-off's extraction,
# which differs from the flow's by a few percent.
set hold_margin 0.1
set missed 0
with_output_to_variable text {report_worst_slack -max -digits 3}
if {[lindex $text end] < 0.0} { set missed 1 }
with_output_to_variable text {report_worst_slack -min -digits 3}
if {[lindex $text end] < $hold_margin} { set missed 1 }
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical [regexp -all -line {VIOLATED} $text]
puts "eco: timing missed $missed, electrical violations $electrical"

if {$missed} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.02
    repair_hold [expr {$hold_margin + 0.015}]
    detailed_placement
    global_connect
    global_route -end_incremental
    place_decaps
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    extract_corners eco_after
    report_scenes eco_after
}

write_db $build/eco.odb
