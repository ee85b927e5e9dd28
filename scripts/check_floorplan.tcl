source [file join [file dirname [info script]] .. flow libraries.tcl]

set def_file $::env(DEF_FILE)
set settings_files $::env(FLOW_SETTINGS)
if {![file readable $def_file]} { error "cannot read $def_file" }
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

set failures 0
proc judge {name met text} {
    if {$met} {
        puts [format "  %-22s %s" $name $text]
    } else {
        puts [format "  %-22s %s  FAIL" $name $text]
        incr ::failures
    }
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set row_height 3.78

# keep-out, as the specification places it
set keepout 250.0
set keepout_lx [expr {$die_width - $keepout}]
set keepout_ly [expr {$die_height - $keepout}]
proc covers_keepout {box} {
    expr {[microns [$box xMin]] <= $::keepout_lx && [microns [$box yMin]] <= $::keepout_ly &&
          [microns [$box xMax]] >= $::die_width && [microns [$box yMax]] >= $::die_height}
}

puts "floorplan of [$block getName] from $def_file"

# outline
set ratio [expr {$die_width / $die_height}]
judge outline [expr {abs($ratio / (4.0 / 3.0) - 1.0) < 0.001}] \
    [format "%.2f x %.2f um, ratio %.4f (4:3 within 0.1%%)" $die_width $die_height $ratio]
set max_die_area [die_area_goal]
judge "die area" [expr {$die_width * $die_height <= $max_die_area}] \
    [format "%.0f um2 (goal at most %.0f)" [expr {$die_width * $die_height}] $max_die_area]

# utilization at the start of placement
set physical_only {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}
set cell_area 0.0
set repair_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_only} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$inst getSourceType] eq "TIMING"} {
        set repair_area [expr {$repair_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set keepout_in_core [expr {max(0.0, $core_ux - max($core_lx, $keepout_lx)) * max(0.0, $core_uy - max($core_ly, $keepout_ly))}]
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $keepout_in_core}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
judge utilization [expr {abs($utilization - 52.0) <= 1.0}] \
    [format "%.2f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2; 52%% within 1 point)" \
        $utilization $cell_area $macro_area $free_area]
puts [format "  %-22s %.2f%% with the %.0f um2 of cells that placement added for timing" "" \
    [expr {100.0 * ($cell_area + $repair_area + $macro_area) / $free_area}] $repair_area]

# keep-out blockages on every layer
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[covers_keepout [$blockage getBBox]]} { set placement_blocked 1 }
}
set unblocked {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers_keepout $box]} { set blocked 1 }
    }
    if {!$blocked} { lappend unblocked [$layer getName] }
}
judge "keep-out blockages" [expr {$placement_blocked && [llength $unblocked] == 0}] \
    [format "placement %s, routing layers without a blockage: %s" \
        [expr {$placement_blocked ? "blocked" : "open"}] [expr {[llength $unblocked] ? $unblocked : "none"}]]

# macros by row cache
lassign $sram_masters wide narrow
set prefetch_row {}
set delay_row {}
set east_arm {}
foreach inst [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {$master eq $narrow || ($master eq $wide && [string match *code* [$inst getName]])} {
        lappend east_arm $inst
    } elseif {$master eq $wide && [string match *prefetch* [$inst getName]]} {
        lappend prefetch_row $inst
    } elseif {$master eq $wide} {
        lappend delay_row $inst
    }
}
judge "macro count" [expr {[llength $prefetch_row] == 2 && [llength $delay_row] == 2 && [llength $east_arm] == 2}] \
    "[llength $prefetch_row] prefetch, [llength $delay_row] delay, [llength $east_arm] east arm"

# The side that the signal pins face, from where they sit in the placed macro.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set pin [$term getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} { return none }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distance [dict create \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

foreach inst [concat $prefetch_row $delay_row] {
    set side [pin_side $inst]
    judge "orientation" [expr {$side eq "south"}] "[$inst getName] [$inst getOrient], pins face $side (south)"
}
foreach inst $east_arm {
    set side [pin_side $inst]
    judge "orientation" [expr {$side eq "west"}] "[$inst getName] [$inst getOrient], pins face $side (west)"
}

# north arm: two rows of two against the north core edge, prefetch pair inside
proc by_x {row} { lsort -command {apply {{x y} {expr {[[$x getBBox] xMin] - [[$y getBBox] xMin]}}}} $row }
if {[llength $prefetch_row] == 2 && [llength $delay_row] == 2} {
    lassign [by_x $delay_row] outer_west outer_east
    lassign [by_x $prefetch_row] inner_west inner_east
    set outer_bottom [microns [expr {min([[$outer_west getBBox] yMin], [[$outer_east getBBox] yMin])}]]
    set outer_top [microns [expr {max([[$outer_west getBBox] yMax], [[$outer_east getBBox] yMax])}]]
    set inner_top [microns [expr {max([[$inner_west getBBox] yMax], [[$inner_east getBBox] yMax])}]]
    set row_gap [expr {$outer_bottom - $inner_top}]
    judge "north arm rows" [expr {$row_gap >= 60.0 && $row_gap < 60.0 + $row_height && $core_uy - $outer_top < $row_height}] \
        [format "%.2f um between rows (60), outer row %.2f um below the core edge" $row_gap [expr {$core_uy - $outer_top}]]
    foreach {west east} [list $outer_west $outer_east $inner_west $inner_east] {
        set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        judge "north arm columns" [expr {$gap >= 60.0 && $gap < 60.0 + $row_height}] \
            [format "%.2f um between [$west getName] and [$east getName] (60)" $gap]
    }
    set arm_east [microns [expr {max([[$outer_east getBBox] xMax], [[$inner_east getBBox] xMax])}]]
    set mouth [expr {$keepout_lx - $arm_east}]
    judge "north arm mouth" [expr {$mouth >= 60.0}] [format "%.2f um between the arm and the keep-out (at least 60)" $mouth]
}

# east arm: against the east core edge, below the keep-out
foreach inst $east_arm {
    set box [$inst getBBox]
    set clearance [expr {$core_ux - [microns [$box xMax]]}]
    set top [microns [$box yMax]]
    judge "east arm" [expr {$clearance < $row_height && $top <= $keepout_ly}] \
        [format "[$inst getName] %.2f um from the east core edge, top at %.2f um (keep-out from %.2f)" $clearance $top $keepout_ly]
}

# passage between the arms, from halo to halo, where the design keeps one
set halo 20.0
set passage [design_setting passage]
if {$passage ne "" && [info exists arm_east] && [llength $east_arm]} {
    set north_column [lindex [lsort -decreasing -command {apply {{x y} {expr {[[$x getBBox] xMax] - [[$y getBBox] xMax]}}}} [list $outer_east $inner_east]] 0]
    set east_column [lindex [lsort -command {apply {{x y} {expr {[[$x getBBox] xMin] - [[$y getBBox] xMin]}}}} $east_arm] 0]
    set width [expr {[microns [[$east_column getBBox] xMin]] - [microns [[$north_column getBBox] xMax]] - 2 * $halo}]
    judge "passage" [expr {$width >= $passage}] \
        [format "%.2f um between the halos of [$north_column getName] and [$east_column getName] (at least %.0f), %.2f um between the macros" \
            $width $passage [expr {$width + 2 * $halo}]]
}

# pins by interface
proc edge_of {box} {
    set edges {}
    if {[$box xMin] <= [$::die xMin]} { lappend edges west }
    if {[$box xMax] >= [$::die xMax]} { lappend edges east }
    if {[$box yMin] <= [$::die yMin]} { lappend edges south }
    if {[$box yMax] >= [$::die yMax]} { lappend edges north }
    return $edges
}
set pin_rules {
    s_axis_*   west
    pix_*      west
    test_mode  west
    scan_en    west
    scan_in*   west
    scan_out*  west
    m_axis_*   east
    m_axi_*    south
    reg_*      north
    cfg_*      north
}
set misplaced {}
set checked 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $pin_rules {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set boxes {}
    foreach pin [$port getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {$wanted eq "" || [llength $boxes] == 0} {
        lappend misplaced "$name (no rule or no pin)"
        continue
    }
    incr checked
    foreach box $boxes {
        set edges [edge_of $box]
        set good [expr {$wanted in $edges}]
        if {$wanted eq "east" && [microns [$box yMax]] > $keepout_ly} { set good 0 }
        if {$wanted eq "north" && [info exists arm_east] &&
            ([microns [$box xMin]] < $arm_east || [microns [$box xMax]] > $keepout_lx)} { set good 0 }
        if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} { set good 0 }
        if {$name eq "pix_clk" && abs([microns [expr {[$box yMin] + [$box yMax]}]] / 2.0 - $die_height / 2.0) > 10.0} { set good 0 }
        if {!$good} {
            lappend misplaced [format "%s on %s at (%.2f, %.2f) %s" $name [expr {[llength $edges] ? $edges : "no edge"}] \
                [microns [$box xMin]] [microns [$box yMin]] [[$box getTechLayer] getName]]
        }
    }
}
judge "pin sides" [expr {[llength $misplaced] == 0}] \
    "$checked signal ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# routing layers in the flow's settings
# Every layer named on a line that sets routing layers must be Metal5 or below.
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set settings {}
set layer_faults {}
set signal_range 0
foreach file $settings_files {
    set handle [open $file]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[string match #* $line]} continue
        if {![regexp {set_routing_layers|routing_layer|set_net_routing|keep_nets_on_layers} $line]} continue
        if {[regexp {set_routing_layers.*-signal\s+\S+} $line]} { set signal_range 1 }
        foreach word [split $line " \t-{}\""] {
            set layer [$tech findLayer $word]
            if {$word eq "" || $layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
            lappend settings "[file tail $file] $word"
            if {[$layer getRoutingLevel] > $top_level} { lappend layer_faults "[file tail $file]: $line" }
        }
    }
}
judge "routing layers" [expr {$signal_range && [llength $layer_faults] == 0}] \
    "[llength $settings] layer names in [llength $settings_files] files, signal range set: [expr {$signal_range ? "yes" : "no"}], above Metal5: [expr {[llength $layer_faults] ? [lsort -unique $layer_faults] : "none"}]"

# scan chains, traced through the netlist
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}
proc through_input {inst} {
    foreach pin {CLK A} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { return [$term getNet] }
    }
    return NULL
}

# The clock port behind a pin's net, through the tree and the clock gates.
set roots [dict create]
proc clock_root {net} {
    set start [$net getName]
    if {[dict exists $::roots $start]} { return [dict get $::roots $start] }
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { set root [[lindex $ports 0] getName]; break }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set net [through_input [$driver getInst]]
    }
    dict set ::roots $start $root
    return $root
}
proc flop_clock {inst} {
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { return "" }
    clock_root [$term getNet]
}

# First stages of synchronizers: the register named meta in both synchronizer
# wrappers, and any flop whose data comes straight from a flop of the other clock.
proc first_stage {inst} {
    if {[regexp {(^|\.)meta($|[\$\[\\])} [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[$source findITerm SCD] eq "NULL"} { return 0 }
    expr {[flop_clock $source] ne [flop_clock $inst]}
}

# Scan inputs reached from a net, through buffers.
proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $loads
}

# The flop behind a scan output, through buffers and the scan_en gate.
proc scan_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} { return $inst }
        set net [through_input $inst]
    }
    return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set first_stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [first_stage $inst]} { lappend first_stages [$inst getName] }
}
judge "crossings" [expr {[llength $first_stages] > 0}] \
    "[llength $first_stages] first stages of synchronizers and crossings [lrange $first_stages 0 5]"

set chained [dict create]
set pixel_lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
    set wanted_clock [expr {$chain < 8 ? "pix_clk" : "cfg_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out_port eq "NULL" || [$port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
        judge "chain $chain" 0 "scan_in\[$chain\] or scan_out\[$chain\] is missing or unconnected"
        continue
    }
    set problems {}
    set members {}
    set loads [scan_loads [$port getNet]]
    while {[llength $loads] == 1} {
        set inst [lindex $loads 0]
        if {[dict exists $chained [$inst getName]]} { lappend problems "loop or shared flop at [$inst getName]"; break }
        dict set chained [$inst getName] $chain
        lappend members $inst
        set clock [flop_clock $inst]
        if {$clock ne $wanted_clock} { lappend problems "[$inst getName] on '$clock'" }
        set q [[$inst findITerm Q] getNet]
        set loads [expr {$q eq "NULL" ? {} : [scan_loads $q]}]
    }
    if {[llength $loads] > 1} { lappend problems "fork after [llength $members] flops" }
    set last [lindex $members end]
    if {$last eq ""} {
        lappend problems "no flop"
    } else {
        if {[scan_source [$out_port getNet]] ne $last} { lappend problems "scan_out\[$chain\] is not driven from the last flop" }
        if {[first_stage $last]} { lappend problems "ends on synchronizer stage [$last getName]" }
    }
    if {$chain < 8} { lappend pixel_lengths [llength $members] }
    judge "chain $chain" [expr {[llength $problems] == 0}] \
        "$wanted_clock, [llength $members] flops, last [expr {$last eq "" ? "none" : [$last getName]}] [lrange $problems 0 3]"
}
set spread [expr {[llength $pixel_lengths] ? [tcl::mathfunc::max {*}$pixel_lengths] - [tcl::mathfunc::min {*}$pixel_lengths] : -1}]
judge "chain lengths" [expr {$spread >= 0 && $spread <= 1}] "pix_clk chains of $pixel_lengths flops, spread $spread (at most 1)"
judge "scan coverage" [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops on a chain"

if {$failures} {
    puts "FLOORPLAN FAIL, targets missed: $failures"
    exit 1
}
puts "FLOORPLAN PASS"
