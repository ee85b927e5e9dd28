source [file join [file dirname [info script]] design.tcl]
load_stage pdn

global_placement -timing_driven -density 0.62 -random_seed 1

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# gates of the flow
fail_on_unconstrained $build/global_place_unconstrained.rpt
fail_on_macros
fail_on_supply -floorplanning

write_db $build/global_place.odb
write_def $build/global_place.def
