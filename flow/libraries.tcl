# views as the sign-off reads them: the flow platform's where it has one, else the kit's
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

proc view_file {kind name} {
    set platform_file $::platform/$kind/$name
    if {[file exists $platform_file]} {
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
