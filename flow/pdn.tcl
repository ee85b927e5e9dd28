source [file join [file dirname [info script]] design.tcl]
load_stage scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on its TopMetal2 straps
# TopMetal2 straps stay 2.2 um wide, under the 5 um at which the kit's
# TM2.bR spacing rule to parallel straps would apply.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# north arm srams: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX MY R180} -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 9.0 -offset 2.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# east arm srams
# Turned macros have their Metal4 supply pins lying horizontally, parallel to
# Metal5, so TopMetal1 crosses them here and joins the TopMetal2 straps.
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90} -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -pitch 9.0 -offset 2.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen

fail_on_supply -floorplanning
write_db $build/pdn.odb
