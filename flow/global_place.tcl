source [file join [file dirname [info script]] design.tcl]
load_stage pdn

# control nets from the loads of a first placement
# The timing-driven placement repairs and times nets as it goes, so a net of
# thousands of loads has to stand buffered before it starts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_placement -density 0.62 -random_seed 1
source [file join [file dirname [info script]] control_nets.tcl]
build_control_nets

global_placement -timing_driven -skip_initial_place -density 0.62 -random_seed 1

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# gates of the flow
fail_on_unconstrained $build/global_place_unconstrained.rpt
fail_on_macros
fail_on_supply -floorplanning

write_db $build/global_place.odb
write_def $build/global_place.def
