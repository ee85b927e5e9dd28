# settings of each design
# The 4K derivative and the speed grade wrap turtledove_hdr as u_core. The 4K
# derivative's north arm is placed from the east arm, which at 336.46 um is
# wider than the keep-out, so that a passage stays between the two arms. The
# speed grade's outline is the one derived from its first synthesis at
# 7.142 ns (cells 999,430 um2 and macros 795,821 um2), frozen with its RTL,
# and its pins stand where release 3.0 has them.
set design_settings {
    turtledove_hdr {
        macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
        core_scope {}
        frozen_outline {2188.32 1640.94}
        passage {}
        frozen_pins {}
    }
    turtledove_hdr_4k {
        macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist}
        core_scope u_core.
        frozen_outline {2520.96 1890.42}
        passage 90.0
        frozen_pins {}
    }
    turtledove_hdr_140 {
        macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
        core_scope u_core.
        frozen_outline {2186.88 1640.10}
        passage {}
        frozen_pins pins_140.tcl
    }
}
set design_name turtledove_hdr
if {[info exists ::env(LAYOUT_DESIGN)] && $::env(LAYOUT_DESIGN) ne ""} {
    set design_name $::env(LAYOUT_DESIGN)
}
if {![dict exists $design_settings $design_name]} { error "no flow settings for design $design_name" }
proc design_setting {name} { dict get $::design_settings $::design_name $name }

# The die-area goal of the design's limits (signoff/DESIGN.limits.toml), which
# the floorplan stage and the floorplan check hold the outline to.
set flow_dir [file dirname [file normalize [info script]]]
proc die_area_goal {} {
    set file [file join $::flow_dir .. signoff $::design_name.limits.toml]
    if {![file readable $file]} { error "cannot read the limits $file" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set goals [regexp -all -inline {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $text]
    if {[llength $goals] != 2} { error "no single die_area_um2 goal with a max in $file" }
    return [lindex $goals 1]
}
set sram_masters [design_setting macros]

# Scripts that read the views of one corner themselves take the settings alone.
if {[info exists ::design_settings_only] && $::design_settings_only} return

# views as the sign-off reads them: the flow platform's where it has one, else the kit's
# The SRAM Liberty is always the kit's. The platform's copy writes the A_DOUT
# capacitance limit as "6.4e-14" in a file whose unit is the picofarad, which
# leaves the repair a limit of nearly zero, while the kit and the sign-off have 64 fF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc view_file {kind name} {
    set platform_file $::platform/$kind/$name
    if {[file exists $platform_file] && !($kind eq "lib" && [string match RM_* $name])} {
        return $platform_file
    }
    if {[string match sg13g2_* $name]} {
        return $::kit/sg13g2_stdcell/$kind/$name
    }
    return $::kit/sg13g2_sram/$kind/$name
}

read_lef [view_file lef sg13g2_tech.lef]
read_lef [view_file lef sg13g2_stdcell.lef]
foreach master $sram_masters {
    read_lef [view_file lef $master.lef]
}

read_liberty [view_file lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
    read_liberty [view_file lib ${master}_slow_1p08V_125C.lib]
}

# scan twins of the flops that synthesis maps
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
