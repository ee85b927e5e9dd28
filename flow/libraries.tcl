# views as the sign-off reads them: the flow platform's where it has one, else the kit's
# The SRAM Liberty is always the kit's. The platform's copy writes the A_DOUT
# capacitance limit as "6.4e-14" in a file whose unit is the picofarad, which
# leaves the repair a limit of nearly zero, while the kit and the sign-off have 64 fF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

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
