source [file join [file dirname [info script]] design.tcl]
set ::clock_tree_built 1
load_stage cts
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

# capacity held back per layer
# Metal2 carries most pin access and is kept clear, so detailed routing
# converges in a fraction of the time of a flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes global_route

# repair on global routes, then antennas
repair_design
repair_timing -setup -setup_margin 0.05
repair_hold 0.1
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_connect
check_antennas -report_file $build/global_route_antennas.rpt

estimate_parasitics -global_routing
report_scenes global_route_repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/global_route_electrical.rpt
report_design_area

check_placement -verbose
fail_on_unconstrained $build/global_route_unconstrained.rpt
fail_on_supply

write_db $build/global_route.odb
