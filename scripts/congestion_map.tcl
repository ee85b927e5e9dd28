source [file join [file dirname [info script]] .. flow design.tcl]
load_stage global_route

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "the database holds no global routing grid" }
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers {Metal2 Metal3 Metal4 Metal5}

# usage and capacity of every gcell on each signal layer, and the macros
set output [open $::env(MAP_FILE) w]
puts $output "dbu [$block getDbUnitsPerMicron]"
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $output "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
puts $output "layers $layers"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set line [list gcell [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
        foreach name $layers {
            set layer [$tech findLayer $name]
            lappend line [expr {int([$grid getUsage $layer $i $j])}] [expr {int([$grid getCapacity $layer $i $j])}]
        }
        puts $output $line
    }
}
close $output
puts "congestion map: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells written to $::env(MAP_FILE)"
