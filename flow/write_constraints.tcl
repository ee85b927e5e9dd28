# constraints of one mode as the final database resolves them
source [file join [file dirname [info script]] design.tcl]
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

file mkdir $build/handoff
write_sdc -digits 4 $build/handoff/${design_name}_$::env(MODE).sdc
