source [file join [file dirname [info script]] .. flow libraries.tcl]

set def_file $::env(DEF_FILE)
if {![file readable $def_file]} { error "cannot read $def_file" }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set keepout 250.0
set keepout_lx [expr {[microns [$die xMax]] - $keepout}]
set keepout_ly [expr {[microns [$die yMax]] - $keepout}]
proc inside {box} {
    expr {[microns [$box xMax]] > $::keepout_lx && [microns [$box yMax]] > $::keepout_ly}
}

# utilization, with the keep-out taken off the core
set physical_only {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_only} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set keepout_in_core [expr {max(0.0, $core_ux - max($core_lx, $keepout_lx)) * max(0.0, $core_uy - max($core_ly, $keepout_ly))}]
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $keepout_in_core}]
puts [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2) in %s" \
    [expr {100.0 * ($cell_area + $macro_area) / $free_area}] $cell_area $macro_area $free_area $def_file]

# cells, pins and wires of every layer inside the keep-out
set found {}
foreach inst [$block getInsts] {
    if {[inside [$inst getBBox]]} { lappend found "cell [$inst getName]" }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[inside $box]} { lappend found "pin [$port getName]" }
        }
    }
}
set shape [odb::dbShape]
set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr wires
            if {[inside $box]} { lappend found "supply wire of [$net getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wires
    if {![inside [$wire getBBox]]} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[inside [$shape getBox]]} { lappend found "wire of [$net getName]" }
    }
}
set found [lsort -unique $found]
puts [format "keep-out %.0f x %.0f um at (%.2f, %.2f): %d cells, %d ports and %d wires checked, %d inside" \
    $keepout $keepout $keepout_lx $keepout_ly [llength [$block getInsts]] [llength [$block getBTerms]] $wires \
    [llength $found]]
foreach item [lrange $found 0 49] {
    puts "  $item"
}

if {[llength $found]} {
    puts "KEEPOUT FAIL"
    exit 1
}
puts "KEEPOUT PASS"
