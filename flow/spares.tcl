source [file join [file dirname [info script]] design.tcl]
load_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clusters and the registers that place them
set clusters {
    lane0_code  {gen_lane[0].u_code}
    lane0_blend {gen_lane[0].u_blend}
    lane1_code  {gen_lane[1].u_code}
    lane1_blend {gen_lane[1].u_blend}
    reg_file    {u_reg_file}
    reader      {u_reader}
    writer      {u_writer}
    output      {u_output}
    row_cache   {u_row_cache}
    frame       {u_control u_input}
}

# kinds and counts in every cluster
set kinds {
    nand2 sg13g2_nand2_1 8
    nor2  sg13g2_nor2_1  8
    inv   sg13g2_inv_1   6
    mux2  sg13g2_mux2_1  3
    a21o  sg13g2_a21o_1  3
    buf2  sg13g2_buf_2   3
    buf8  sg13g2_buf_8   3
    flop  sg13g2_sdfrbpq_1 8
}
set tie_fanout 8

proc cluster_centre {prefixes} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set match 0
        foreach prefix $prefixes {
            if {[string first "[design_setting core_scope]$prefix." $name] == 0} { set match 1; break }
        }
        if {!$match || ![[$inst getMaster] isSequential]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { error "no registers under $prefixes" }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

# Each spare input is tied low, by tie cells of at most eight loads, and each
# output is left open. A spare flop is held in reset with its clock tied low,
# so that it loads no clock net. The high tie of each cluster is left unloaded
# for the fixes that need a one.
set spares {}
set spare_nets {}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
foreach {cluster prefixes} $clusters {
    lassign [cluster_centre $prefixes] centre_x centre_y registers
    set members {}
    set ties 0
    set loads $tie_fanout
    foreach {kind master_name count} $kinds {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set spare [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
            lappend members $spare
            foreach term [$spare getITerms] {
                if {![$term isInputSignal]} continue
                if {$loads == $tie_fanout} {
                    set tie [odb::dbInst_create $block $tie_low spare_${cluster}_tielo_$ties]
                    set net [odb::dbNet_create $block spare_${cluster}_low_$ties]
                    foreach output [$tie getITerms] {
                        if {[$output isOutputSignal]} { $output connect $net }
                    }
                    lappend members $tie
                    lappend spare_nets $net
                    incr ties
                    set loads 0
                }
                $term connect $net
                incr loads
            }
        }
    }
    lappend members [odb::dbInst_create $block $tie_high spare_${cluster}_tiehi_0]

    # a block of about eight columns at the cluster's centre, legalized below
    set column 0
    set row 0
    foreach spare $members {
        set x [expr {$centre_x + ($column - 4) * round(6.0 * $dbu)}]
        set y [expr {$centre_y + ($row - 4) * round(3.78 * $dbu)}]
        $spare setLocation $x $y
        $spare setPlacementStatus PLACED
        if {[incr column] == 8} { set column 0; incr row }
    }
    lappend spares {*}$members
    puts [format "spares %s: %d cells at %.1f %.1f, centre of %d registers" $cluster [llength $members] \
        [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $registers]
}

detailed_placement
foreach spare $spares {
    $spare setPlacementStatus FIRM
}
global_connect

# The timing repair must neither resize nor remove the spare gates and ties.
# The spare flops stay free of the mark, which the tree builder refuses on a
# register.
set marked [lmap spare $spares { if {[[$spare getMaster] isSequential]} continue; $spare getName }]
set_dont_touch [get_cells $marked]
set_dont_touch [get_nets [lmap net $spare_nets { $net getName }]]
puts "spares: [llength $spares] cells, [llength $spare_nets] tie nets"

estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_design_area

check_placement -verbose
fail_on_unconstrained $build/spares_unconstrained.rpt
fail_on_macros
fail_on_supply

write_db $build/spares.odb
write_def $build/spares.def
