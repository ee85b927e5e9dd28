# One session for each corner, with only that corner's libraries, so that
# every arc of the model comes from the corner that it names.
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set design_settings_only 1
source [file join [file dirname [info script]] libraries.tcl]
set design $design_name
set views $build/handoff
set work $build/views
file mkdir $views $work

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
foreach master $sram_masters {
    read_liberty [liberty_file ${master}_$sram_corner.lib]
}

# constraints without the input drivers
# The driving cell names the slow library and would be counted into every
# input arc of the model, so the lines are left out of the view's constraints.
set handle [open $::env(SDC_FILE)]
set constraints [read $handle]
close $handle
set handle [open $work/${design}_$corner.sdc w]
foreach line [split $constraints \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $handle $line
    }
}
close $handle
set ::clock_tree_built 1
read_sdc $work/${design}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_checks -path_delay min_max -digits 3 > $work/${design}_$corner.rpt
file copy -force $build/final_$corner.spef $views/${design}_$corner.spef

# abstract and netlists, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $work/$design.lef
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_power.v

    # The abstract blocks only the layers that the block uses. The keep-out
    # is blocked on every routing and cut layer besides, so that nothing of
    # the SoC is routed over the PLL through the macro's outline.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "Metal1" || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
        set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    }
    if {$keepout eq ""} { error "no keep-out obstruction at the north-east corner in the final database" }
    set shapes ""
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        append shapes [format "    LAYER %s ;\n     RECT  %s ;\n" [$layer getName] [join $keepout " "]]
    }
    set handle [open $work/$design.lef]
    set abstract [read $handle]
    close $handle
    set closing "  END\nEND $design"
    set at [string last $closing $abstract]
    if {$at < 0 || ![string match "*\n  OBS\n*" $abstract]} { error "no obstruction section in $work/$design.lef" }
    set handle [open $views/$design.lef w]
    puts -nonewline $handle "[string range $abstract 0 [expr {$at - 1}]]$shapes[string range $abstract $at end]"
    close $handle
}
