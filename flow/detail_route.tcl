source [file join [file dirname [info script]] design.tcl]
set ::clock_tree_built 1
load_stage fill
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/detail_route_drc.rpt -verbose 1
check_antennas -report_file $build/detail_route_antennas.rpt

if {[info commands count_wiring_faults] ne ""} {
    puts "wiring faults: [count_wiring_faults]"
}

write_db $build/route.odb
