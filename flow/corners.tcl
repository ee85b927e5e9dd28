# options of the layout tool that the flow can do without
set cts_tool_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# slow and fast scenes, each with its own stdcell and sram liberty
foreach master $sram_masters {
    read_liberty [view_file lib ${master}_fast_1p32V_m55C.lib]
}
read_liberty [view_file lib sg13g2_stdcell_fast_1p32V_m40C.lib]

set slow_libraries [list sg13g2_stdcell_slow_1p08V_125C]
set fast_libraries [list sg13g2_stdcell_fast_1p32V_m40C]
foreach master $sram_masters {
    lappend slow_libraries ${master}_slow_1p08V_125C
    lappend fast_libraries ${master}_fast_1p32V_m55C
}
define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries
set_scene slow

# setup and hold slack of each scene, and the worst paths to a report file
proc report_scenes {stage} {
    foreach scene {slow fast} {
        foreach side {max min} {
            with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format slack_only -digits 3}
            set worst [tcl::mathfunc::min {*}[regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]]
            puts [format "%s %s %s worst slack %s" $stage $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst]
        }
        report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::build/${stage}_${scene}_setup.rpt
        report_checks -scenes $scene -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::build/${stage}_${scene}_hold.rpt
    }
    report_tns -digits 3
    report_tns -min -digits 3
}
