source [file join [file dirname [info script]] design.tcl]
load_stage global_place

global_placement -timing_driven -incremental -density 0.62 -random_seed 1

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
detailed_placement
global_connect

estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_design_area

check_placement -verbose
fail_on_unconstrained $build/place_unconstrained.rpt
fail_on_macros
fail_on_supply

write_db $build/place.odb
write_def $build/place.def
