source [file join [file dirname [info script]] .. .. .. flow libraries.tcl]

set fault $::env(BAD_CASE)
set out_dir $::env(BAD_DIR)
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [expr {round(250.0 * $dbu)}]

proc instance {pattern} {
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} { return $inst }
    }
    error "no instance matches $pattern"
}

proc scan_successor {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SCD"} { return $term }
    }
    return NULL
}

switch $fault {
    macro_in_keepout {
        set inst [instance {u_prev_code\.u_macro$}]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$die xMax] - $keepout + round(5.0 * $dbu)}] [expr {[$die yMax] - $keepout + round(5.0 * $dbu)}]
        $inst setPlacementStatus FIRM
    }
    pin_on_wrong_side {
        set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set x [expr {[$die xMax] / 3}]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer [expr {$x - 100}] 0 [expr {$x + 100}] 600
    }
    rotated_macro {
        set inst [instance {u_acc_delay_low\.u_macro$}]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    chain_on_synchronizer {
        # Take the acknowledge synchronizer's first stage out of chain 8 and
        # hang it after the chain's last flop.
        set stage [instance {u_ack_sync\.meta}]
        set stage_input [$stage findITerm SCD]
        set before [$stage_input getNet]
        set stage_output [[$stage findITerm Q] getNet]
        set next [scan_successor $stage_output]
        if {$next ne "NULL"} {
            $next disconnect
            $next connect $before
        }
        set gate [[[$block findBTerm "scan_out\[8\]"] getNet] getITerms]
        set gate_input [[lindex $gate 0] getInst]
        set tail_input [$gate_input findITerm A]
        set tail [$tail_input getNet]
        $tail_input disconnect
        $tail_input connect $stage_output
        $stage_input disconnect
        $stage_input connect $tail
    }
    wire_in_keepout {
        set net [[$block findBTerm reg_ack] getNet]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer Metal4] ROUTED
        set x [expr {[$die xMax] - $keepout / 2}]
        $encoder addPoint $x [expr {[$die yMax] - $keepout - round(20.0 * $dbu)}]
        $encoder addPoint $x [expr {[$die yMax] - $keepout / 2}]
        $encoder end
    }
    narrow_passage {
        # The derivative's north arm moved 40 um east, into the passage.
        foreach inst [$block getInsts] {
            if {![regexp {u_(acc_delay|prefetch)_(low|high)\.u_macro$} [$inst getName]]} continue
            set box [$inst getBBox]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {[$box xMin] + round(40.0 * $dbu)}] [$box yMin]
            $inst setPlacementStatus FIRM
        }
    }
    die_over_goal {
        # A respin whose netlist grows by 6%: the die grown by 6% in area,
        # 4:3 on the row grid (2,252.16 x 1,688.82 um, 3,803,493 um2, on the
        # speed grade's frozen outline), everything else where it stands.
        set height [expr {ceil([$die dy] / double($dbu) * sqrt(1.06) / 0.42) * 0.42}]
        set width [expr {ceil($height * 4.0 / 3.0 / 0.48) * 0.48}]
        puts [format "die grown to %.2f x %.2f um, %.0f um2" $width $height [expr {$width * $height}]]
        $block setDieArea [odb::Rect [$die xMin] [$die yMin] \
            [expr {[$die xMin] + round($width * $dbu)}] [expr {[$die yMin] + round($height * $dbu)}]]
    }
    default {
        error "unknown case $fault"
    }
}

write_def [file join $out_dir $fault.def]
