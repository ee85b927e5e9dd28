lassign $argv file_list sdc_file out_dir threads top macros
if {$top eq ""} { set top turtledove_hdr }
if {$macros eq ""} { set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} }
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries and settings as in the flow's synthesis
set unusable {sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1}
read_liberty -dont_use $unusable $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

set_thread_count $threads
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module is kept for counting, but optimized across its borders as in
# the flat build, so that the totals stay near the flow's netlist.
set_keep_hierarchy -all -across

set sources {}
set includes {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] \n] {
    regsub {(//|#).*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder] || [regexp {^-I\s*(.*)$} $line -> folder]} {
        lappend includes [string trimright $folder +]
        continue
    }
    lappend sources $line
}
close $list_handle
set include_options {}
foreach folder $includes { lappend include_options -include $folder }
read_rtl -top $top {*}$include_options $sources

read_sdc -read_dir /opt/signoff $sdc_file

synthesize

report_results > $out_dir/units_results.rpt
report_cell_usage > $out_dir/units_cells.rpt
write_netlist $out_dir/units.v
