set layout_file $::env(LAYOUT_FILE)
set spef_file $::env(SPEF_FILE)
set sdc_file [file normalize $::env(SDC_FILE)]
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
foreach file [list $layout_file {*}$spef_file $sdc_file] {
    if {![file readable $file]} { error "cannot read $file" }
}

# views as the sign-off reads them
# The cells' Liberty is the flow platform's and the SRAMs' the kit's, whose
# A_DOUT capacitance limit the platform's copy writes in the wrong unit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design_settings_only 1
source [file join $::script_dir .. flow libraries.tcl]
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} { error "unknown corner $corner" }
lassign [dict get $corner_views $corner] cell_corner sram_corner

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        set lef $platform/lef/$master.lef
        if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$master.lef }
        read_lef $lef
    }
    read_def $layout_file
}
# the platform's wire values are in the library's units, so they are set
# before the report units change
if {$spef_file eq ""} {
    source $::platform/setRC.tcl
}
set_cmd_units -time ns -capacitance fF -resistance kohm

# constraints, between two reads of the parasitics
# The port budgets ask for the mean clock arrival while the constraints are
# read, so the wires are annotated first. The timer keeps the nets' reduced
# models from then on, and the second read gives the loads set since. A
# placed layout without a SPEF has its wires estimated from the placement
# and its clocks ideal.
proc annotate_wires {} {
    if {$::spef_file ne ""} {
        read_spef $::spef_file
    } else {
        estimate_parasitics -placement
    }
}
annotate_wires
set ::clock_tree_built [expr {$spef_file ne ""}]
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $cell_corner SIGNOFF_ROLE $corner] {
    set ::$name $value
    set ::env($name) $value
}
source $sdc_file
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
annotate_wires
