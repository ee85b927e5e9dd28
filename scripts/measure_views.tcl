# views at one corner: the flow platform's where it has one, else the kit's
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design_settings_only 1
source [file join [file dirname [info script]] .. flow libraries.tcl]
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc view_file {kind name} {
    set platform_file $::platform/$kind/$name
    if {[file exists $platform_file]} {
        return $platform_file
    }
    if {[string match sg13g2_* $name]} {
        set kit_file $::kit/sg13g2_stdcell/$kind/$name
    } else {
        set kit_file $::kit/sg13g2_sram/$kind/$name
    }
    if {![file exists $kit_file]} { error "no view $name" }
    return $kit_file
}

if {![dict exists $corner_views $corner]} { error "unknown corner $corner" }
lassign [dict get $corner_views $corner] cell_corner sram_corner

read_lef [view_file lef sg13g2_tech.lef]
read_lef [view_file lef sg13g2_stdcell.lef]
foreach master $sram_masters {
    read_lef [view_file lef $master.lef]
}
set liberty_files [list [view_file lib sg13g2_stdcell_$cell_corner.lib]]
foreach master $sram_masters {
    lappend liberty_files [view_file lib ${master}_$sram_corner.lib]
}
foreach file $liberty_files {
    read_liberty $file
}
