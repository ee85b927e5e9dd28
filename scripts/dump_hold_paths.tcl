source [file join [file dirname [info script]] .. flow design.tcl]
set ::clock_tree_built 1
load_stage final
source [file join [file dirname [info script]] .. flow corners.tcl]
set_propagated_clock [all_clocks]
read_spef -corner fast $::env(SPEF_FILE)
set_scene fast

# the clock arrival that launches a path, early as hold takes it
# A path from an input port starts at the port's own arrival, which is the
# clock arrival at the reference register of its budget, since every minimum
# input delay is zero.
proc launch_arrival {start} {
    if {[get_property $start is_port]} {
        return [get_property $start arrival_min]
    }
    set inst [$start instance]
    foreach name {CLK A_CLK GATE} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $pin]} { return [get_property $pin arrival_min_rise] }
    }
    error "no clock pin on [get_full_name $inst]"
}

proc write_path {handle tag end} {
    set start [get_property $end startpoint]
    puts $handle [format "%s %s %s %.4f %.4f %.4f %.4f" $tag [get_full_name [$end pin]] [get_full_name $start] \
        [expr {[$end slack] * 1e9}] [launch_arrival $start] [expr {[[$end target_clk_path] arrival] * 1e9}] \
        [expr {[$end check_crpr] * 1e9}]]
}

# worst fast hold path of every endpoint, and through every hold cell, in
# nanoseconds
set handle [open $::env(DUMP_FILE) w]
puts $handle "through endpoint startpoint slack launch capture crpr"
set count 0
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    write_path $handle - $end
    incr count
}
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set ends [find_timing_paths -path_delay min -scenes fast -through [get_pins [$inst getName]/X] -group_path_count 1]
    if {![llength $ends]} { error "no hold path through [$inst getName]" }
    write_path $handle [$inst getName] [lindex $ends 0]
    incr held
}
close $handle
puts "hold paths: $count endpoints, $held hold cells"
if {$count == 0 || $held == 0} { error "no hold paths found" }
