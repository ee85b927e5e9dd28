set script_dir [file dirname [info script]]
source [file join $script_dir timing_session.tcl]

puts "port paths of $layout_file, parasitics [expr {$spef_file eq "" ? "estimated from the placement, ideal clocks" : $spef_file}]"
puts "constraints $sdc_file, mode $mode, corner $corner"

# ports by bus, without their indices
set groups {}
foreach port [get_ports *] {
    set name [regsub {\[[0-9]+\]$} [get_full_name $port] {}]
    if {[string match *clk $name] || [string match *rst_n $name] || [get_property $port direction] ni {input output}} continue
    dict lappend groups $name $port
}

# the worst setup path from or to each group, with its budget
set failing 0
puts [format "%-16s %-4s %8s %9s  %s" group dir budget slack "worst path"]
foreach name [lsort [dict keys $groups]] {
    set ports [dict get $groups $name]
    set direction [get_property [lindex $ports 0] direction]
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay max $ends $ports -sort_by_slack]
    if {[llength $paths] == 0} {
        puts [format "%-16s %-4s %8s %9s  %s" $name [string range $direction 0 2] - - "no constrained path"]
        continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set budget [expr {[string match m_axi_* $name] ? 4.6 : [string match reg_* $name] ? 10.0 : 3.3}]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    if {$slack < 0} { incr failing }
    puts [format "%-16s %-4s %8.1f %9.3f  %s -> %s" $name [string range $direction 0 2] $budget $slack $start $end]
}
puts "$failing port groups with negative setup slack"

# the worst path between registers into each unit, by the unit of its endpoint
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} continue
    set unit [lindex [split [regsub {^u_core\.} $end {}] .] 0]
    if {[dict exists $units $unit]} continue
    dict set units $unit [list [get_property $path slack] $start $end]
}
puts [format "%-20s %9s  %s" unit slack "worst path between registers"]
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $units] {
    lassign $entry slack start end
    puts [format "%-20s %9.3f  %s -> %s" $unit $slack $start $end]
}
