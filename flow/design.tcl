set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
source [file join [file dirname [info script]] libraries.tcl]

# the cells that the kit marks unusable
set_dont_use {sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1}

# Hold is repaired with delay cells alone. With the buffers free the repair
# strung up to three sg13g2_buf_1 on a path, and the ECO stage added 1,233
# cells where delay cells did with 466, at the same setup slack.
proc repair_hold {margin} {
    set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set_dont_use $buffers
    repair_timing -hold -hold_margin $margin
    unset_dont_use $buffers
}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(SDC_FILE)
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc fail_on_unconstrained {report} {
    check_setup -unconstrained_endpoints -verbose > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        error "unconstrained endpoints, see $report"
    }
}

proc fail_on_supply {args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::build/grid_$net.rpt {*}$args
    }
}

proc fail_on_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro [$inst getName] lies outside the die"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}

# a point 1 um beyond the halo of a macro, in front of one of its pins, in
# database units
proc in_front_of {term halo} {
    set box [[$term getInst] getBBox]
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {round(($halo + 1.0) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    switch [lindex [lsort -stride 2 -integer -index 0 $edges] 1] {
        west { return [list [expr {[$box xMin] - $gap}] $y] }
        east { return [list [expr {[$box xMax] + $gap}] $y] }
        south { return [list $x [expr {[$box yMin] - $gap}]] }
        north { return [list $x [expr {[$box yMax] + $gap}]] }
    }
}

# extraction at the slow, typical and fast corners
# The platform's rules hold one nominal model, so its capacitance tables are
# scaled by 1.12 for max RC and by 0.88 for min RC, the corners that the
# sign-off extracts. Cut resistances are set back to the technology LEF's for
# the extraction, because the wire estimate lowers them tenfold. The typical
# extraction serves the power measurement.
proc extract_corners {name} {
    set tech [ord::get_db_tech]
    set estimate {}
    dict for {layer ohms} [lef_cut_resistance] {
        dict set estimate $layer [[$tech findLayer $layer] getResistance]
        [$tech findLayer $layer] setResistance $ohms
    }
    set nominal $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    foreach {corner factor} {slow 1.12 typical 1.0 fast 0.88} {
        set rules $::build/rc_$corner.rules
        write_scaled_rules $nominal $rules $factor
        define_process_corner -ext_model_index 0 $rules
        extract_parasitics -ext_model_file $rules
        write_spef $::build/${name}_$corner.spef
    }
    dict for {layer ohms} $estimate {
        [$tech findLayer $layer] setResistance $ohms
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
}

proc lef_cut_resistance {} {
    set handle [open [view_file lef sg13g2_tech.lef]]
    set cuts {}
    set layer ""
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER { set layer [lindex $words 1]; set cut 0 }
            TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
            RESISTANCE {
                if {$layer ne "" && $cut && [string is double -strict [lindex $words 1]]} {
                    dict set cuts $layer [lindex $words 1]
                }
            }
            END { set layer "" }
        }
    }
    close $handle
    if {[dict size $cuts] == 0} { error "no cut resistance in the technology LEF" }
    return $cuts
}

# Rows of four numbers outside the resistance tables give distance, coupling
# and ground capacitance, and resistance; the two capacitances are scaled.
proc write_scaled_rules {source target factor} {
    set input [open $source]
    set output [open $target w]
    set table ""
    while {[gets $input line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "Metal"} {
            set table [lindex $words 2]
        }
        if {$table ne "RESOVER" && [llength $words] == 4 && [string is double -strict [lindex $words 1]] && [string is double -strict [lindex $words 2]]} {
            lset words 1 [expr {[lindex $words 1] * $factor}]
            lset words 2 [expr {[lindex $words 2] * $factor}]
            set line [join $words]
        }
        puts $output $line
    }
    close $input
    close $output
}

# decoupling cells
# They fill the gaps beside every clock buffer and gate first, and then every
# gap among the lanes' cells, found on a 20 um grid of the lanes' registers. A
# gap counts only between two cells of one row, so that no decap lands in a
# halo or a blockage. Plain fill takes the rest.
proc place_decaps {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters [lmap name {sg13g2_decap_8 sg13g2_decap_4} { $db findMaster $name }]
    set bin [expr {20 * [$block getDbUnitsPerMicron]}]

    # Rows are cut at macros and blockages, so each piece holds its own cells
    # and a gap never leaves the piece that it lies in. A macro that a piece
    # runs under stands in it, so that no gap reaches the macro or its halo.
    set rows {}
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set key "[$box yMin] [$box xMin]"
        dict set rows $key [list $row {}]
        dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] $key]
    }
    proc piece_of {pieces y x} {
        if {![dict exists $pieces $y]} { return "" }
        foreach piece [dict get $pieces $y] {
            lassign $piece low high key
            if {$x >= $low && $x < $high} { return $key }
        }
        return ""
    }
    set lane_bins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict for {key entry} $rows {
            set row_box [[lindex $entry 0] getBBox]
            if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
            if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
            dict set rows $key [list [lindex $entry 0] \
                [linsert [lindex $entry 1] end [list [$box xMin] [$box xMax] macro]]]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set y [$box yMin]
        set key [piece_of $pieces $y [$box xMin]]
        if {$key eq ""} continue
        set kind cell
        if {[string match sg13g2_slgcp* [$master getName]] || [is_clock_cell $inst]} {
            set kind clock
        }
        dict set rows $key [list [lindex [dict get $rows $key] 0] \
            [linsert [lindex [dict get $rows $key] 1] end [list [$box xMin] [$box xMax] $kind]]]
        if {[string match "[design_setting core_scope]gen_lane*" [$inst getName]] && [$master isSequential]} {
            dict set lane_bins "[expr {[$box xMin] / $bin}] [expr {$y / $bin}]" 1
        }
    }

    set gaps {beside_clock {} in_lanes {}}
    dict for {key entry} $rows {
        lassign $entry row cells
        set y [lindex $key 0]
        set cells [lsort -integer -index 0 $cells]
        for {set index 1} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells [expr {$index - 1}]] left_min left_max left_kind
            lassign [lindex $cells $index] right_min right_max right_kind
            if {$right_min <= $left_max || "macro" in [list $left_kind $right_kind]} continue
            if {$left_kind eq "clock" || $right_kind eq "clock"} {
                dict lappend gaps beside_clock [list $row $left_max $right_min]
            } elseif {[dict exists $lane_bins "[expr {$left_max / $bin}] [expr {$y / $bin}]"]} {
                dict lappend gaps in_lanes [list $row $left_max $right_min]
            }
        }
    }

    set placed {}
    dict for {place list} $gaps {
        set count 0
        foreach gap $list {
            lassign $gap row from to
            set site [[$row getSite] getWidth]
            set x $from
            foreach master $masters {
                set width [$master getWidth]
                while {$x + $width <= $to} {
                    set decap [odb::dbInst_create $block $master decap_[dict size $placed]]
                    $decap setOrient [$row getOrient]
                    $decap setLocation $x [[$row getBBox] yMin]
                    $decap setPlacementStatus PLACED
                    dict set placed [$decap getName] [$master getName]
                    set x [expr {$x + $width}]
                    incr count
                }
            }
        }
        puts "decaps $place: $count"
    }
    return [dict size $placed]
}

proc is_clock_cell {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
