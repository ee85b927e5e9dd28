source [file join [file dirname [info script]] design.tcl]
load_stage global_place

global_placement -timing_driven -incremental -density 0.62 -random_seed 1

# The timing-driven placements move the loads of the control nets, some by
# hundreds of microns, so their ties and trees are built again here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] control_nets.tcl]
rebuild_control_nets

# a buffer at every port that switches
buffer_ports -inputs -outputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]

# The channel between the rows of the north arm was kept free through global
# placement. It is opened now so that the cells in front of the outer row's
# pins can be placed there.
set macro_tops [lmap inst $macros { [$inst getBBox] yMax }]
set macro_bottoms [lmap inst $macros { [$inst getBBox] yMin }]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] in $macro_tops && [$box yMax] in $macro_bottoms} {
        odb::dbBlockage_destroy $blockage
    }
}

# sram pins
# Every tied input of an SRAM gets a tie cell of its own, but for the BIST
# data, mask and address pins, which the macro ignores while its BIST enable
# is low and which share a tie cell, at most eight neighbouring pins of one
# value within 40 um. Every read-data pin gets a buffer. Each cell is placed
# just beyond the halo in front of its pin. The synthesized constants reach
# the SRAMs through long shared trees of tie cells and inverters, and the read
# data of the outer row runs hundreds of microns out of the channel, both over
# the SRAM pins' slew and capacitance limits.
set halo 20.0
set tie_reach 40.0
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}
proc constant_of {net} {
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        switch -glob [[[$driver getInst] getMaster] getName] {
            sg13g2_tiehi { return [expr {!$inverted}] }
            sg13g2_tielo { return $inverted }
            sg13g2_inv_* { set inverted [expr {!$inverted}] }
            sg13g2_buf_* {}
            default { return "" }
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
proc place_beside {inst term} {
    lassign [in_front_of $term $::halo] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc pin_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set db [ord::get_db]
set tie_master(1) [$db findMaster sg13g2_tiehi]
set tie_master(0) [$db findMaster sg13g2_tielo]
set buffer_master [$db findMaster sg13g2_buf_4]
set pin_cells {}
set pin_nets {}
set abandoned {}
foreach inst $macros {
    set tied {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$term isInputSignal]} {
            set value [constant_of $net]
            if {$value eq ""} continue
            lappend tied [list $term $value {*}[pin_centre $term]]
            lappend abandoned [$net getName]
        } elseif {[string match A_DOUT* [[$term getMTerm] getName]] && [llength [$net getITerms]] > 1} {
            set buffer [odb::dbInst_create $block $buffer_master sram_read_[llength $pin_cells]]
            set read_net [odb::dbNet_create $block sram_read_net_[llength $pin_cells]]
            $term disconnect
            $term connect $read_net
            [$buffer findITerm A] connect $read_net
            [$buffer findITerm X] connect $net
            place_beside $buffer $term
            lappend pin_cells $buffer
            lappend pin_nets $read_net
        }
    }

    # runs of neighbouring BIST data, mask and address pins of one value,
    # eight at most, and a tie of its own for every other pin
    set runs {}
    foreach pin $tied {
        if {![regexp {^A_BIST_(DIN|BM|ADDR)} [[[lindex $pin 0] getMTerm] getName]]} { lappend runs [list $pin] }
    }
    foreach value {0 1} {
        set run {}
        set shared [lmap pin $tied { expr {[regexp {^A_BIST_(DIN|BM|ADDR)} [[[lindex $pin 0] getMTerm] getName]] && [lindex $pin 1] == $value ? $pin : [continue]} }]
        foreach pin [lsort -integer -index 3 [lsort -integer -index 2 $shared]] {
            if {[llength $run]} {
                lassign [lindex $run 0] - - first_x first_y
                lassign $pin - - x y
                if {[llength $run] == 8 || abs($x - $first_x) + abs($y - $first_y) > $tie_reach * $dbu} {
                    lappend runs $run
                    set run {}
                }
            }
            lappend run $pin
        }
        if {[llength $run]} { lappend runs $run }
    }
    foreach run $runs {
        set tie [odb::dbInst_create $block $tie_master([lindex $run 0 1]) sram_tie_[llength $pin_cells]]
        set tie_net [odb::dbNet_create $block sram_tie_net_[llength $pin_cells]]
        foreach output [$tie getITerms] {
            if {[$output isOutputSignal]} { $output connect $tie_net }
        }
        foreach pin $run {
            set term [lindex $pin 0]
            $term disconnect
            $term connect $tie_net
        }
        place_beside $tie [lindex $run [expr {[llength $run] / 2}] 0]
        lappend pin_cells $tie
        lappend pin_nets $tie_net
    }
}

# constant trees left without loads
set removed 0
while {[llength $abandoned]} {
    set net [$block findNet [lindex $abandoned 0]]
    set abandoned [lrange $abandoned 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend abandoned [[$input getNet] getName] }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
# scan outputs
# buffer_ports leaves out the ports that the functional constraints hold
# constant, as they hold the scan outputs, which switch in shift mode. Each
# gets a buffer at its pin, and the port keeps its net.
set port_buffer_master [$db findMaster sg13g2_buf_1]
foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} continue
    set net [$port getNet]
    set driver [driver_of $net]
    set buffer [odb::dbInst_create $block $port_buffer_master scan_output_[llength $pin_cells]]
    set inner_net [odb::dbNet_create $block scan_output_net_[llength $pin_cells]]
    $driver disconnect
    $driver connect $inner_net
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $net
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend pin_cells $buffer
}

set pin_masters [lmap cell $pin_cells { [$cell getMaster] getName }]
puts [format "sram pins: %d tie cells, %d read buffers, %d cells of the old constant trees removed" \
    [llength [lsearch -all $pin_masters sg13g2_tie*]] [llength [lsearch -all $pin_masters sg13g2_buf_4]] $removed]
detailed_placement
set_dont_touch [get_cells [lmap cell $pin_cells { $cell getName }]]
set_dont_touch [get_nets [lmap net $pin_nets { $net getName }]]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
detailed_placement
global_connect

estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_design_area

check_placement -verbose
fail_on_unconstrained $build/place_unconstrained.rpt
fail_on_macros
fail_on_supply

write_db $build/place.odb
write_def $build/place.def
