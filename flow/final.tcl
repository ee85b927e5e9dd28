source [file join [file dirname [info script]] design.tcl]
set ::clock_tree_built 1
load_stage eco
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

# database, layout and netlists
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# parasitics at max rc for the slow corner and min rc for the fast one
extract_corners final
write_sdc $build/final.sdc

# timing, tree and limits of the extracted layout
report_scenes final
report_clock_skew -digits 3
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
check_antennas -report_file $build/final_antennas.rpt
report_design_area
