# One session for each corner, with only that corner's libraries, so that
# every arc of the model comes from the corner that it names.
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set design turtledove_hdr
set views $build/views
file mkdir $views

read_db $build/final.odb

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the kit's SRAM views, as in the flow
proc liberty_file {name} {
    if {[file exists $::platform/lib/$name] && ![string match RM_* $name]} {
        return $::platform/lib/$name
    }
    if {[string match sg13g2_* $name]} {
        return $::kit/sg13g2_stdcell/lib/$name
    }
    return $::kit/sg13g2_sram/lib/$name
}
lassign [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner] cell_corner sram_corner
read_liberty [liberty_file sg13g2_stdcell_$cell_corner.lib]
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty [liberty_file ${master}_$sram_corner.lib]
}

# constraints without the input drivers
# The driving cell names the slow library and would be counted into every
# input arc of the model, so the lines are left out of the view's constraints.
set handle [open $::env(SDC_FILE)]
set constraints [read $handle]
close $handle
set handle [open $views/${design}_$corner.sdc w]
foreach line [split $constraints \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $handle $line
    }
}
close $handle
set ::clock_tree_built 1
read_sdc $views/${design}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_checks -path_delay min_max -digits 3 > $views/${design}_$corner.rpt

# abstract, netlist, parasitics and constraints, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    file copy -force $build/final.sdc $views/$design.sdc
}
file copy -force $build/final_$corner.spef $views/${design}_$corner.spef
