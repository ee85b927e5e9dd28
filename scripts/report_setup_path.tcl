set path_delay [expr {[info exists ::env(PATH_DELAY)] ? $::env(PATH_DELAY) : "max"}]
set from [expr {[info exists ::env(FROM)] ? $::env(FROM) : ""}]
set to [expr {[info exists ::env(TO)] ? $::env(TO) : ""}]
if {$path_delay ni {max min}} { error "PATH_DELAY must be max or min, not $path_delay" }
set script_dir [file dirname [info script]]
source [file join $script_dir timing_session.tcl]

puts "layout $layout_file, parasitics $spef_file"
puts "constraints $sdc_file, mode $mode, corner $corner"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# without endpoints the worst path of the design is taken
if {$from eq "" && $to eq ""} {
    set worst [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack] 0]
    set to [get_full_name [$worst pin]]
}
set ends {}
if {$from ne ""} { lappend ends -from $from }
if {$to ne ""} { lappend ends -to $to }
if {[llength [find_timing_paths -path_delay $path_delay {*}$ends]] == 0} {
    error "no $path_delay path [join $ends]"
}
with_output_to_variable report {
    report_checks -path_delay $path_delay {*}$ends -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 4
}
puts $report

# stages of the path
# In this format a pin line holds fanout, capacitance, slew, delay and time
# at a driver and only slew, delay and time at a load, so a load's delay is
# that of the wire into it. The launch clock ends at the startpoint's clock
# pin, or at the reference pin of a port's budget, and the capture clock at
# the endpoint's clock pin.
regexp -line {^Startpoint: (\S+)} $report -> startpoint
regexp -line {^Endpoint: (\S+)} $report -> endpoint
set side clock
set launch_clock 0.0
set capture_clock 0.0
set external_delay 0.0
set clock_to_output 0.0
set cells 0.0
set wires 0.0
set cell_count 0
set uncertainty 0.0
set pessimism 0.0
set check 0.0
set special_line {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(clock network delay|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold) time)}
foreach line [split $report \n] {
    if {[regexp {data arrival time} $line]} {
        set side capture
        continue
    }
    if {[regexp $special_line $line -> value time kind]} {
        switch -glob -- $kind {
            "clock network delay" {
                if {$side eq "capture"} { set capture_clock $value } else { set launch_clock $value }
            }
            "input external delay" -
            "output external delay" { set external_delay $value }
            "clock uncertainty" { set uncertainty $value }
            "clock reconvergence pessimism" { set pessimism $value }
            library* { set check $value }
        }
        continue
    }
    if {![regexp {^([-0-9.\s]+)\s[\^v]\s(\S+)} $line -> numbers pin]} continue
    set numbers [regexp -all -inline {\S+} $numbers]
    set delay [lindex $numbers end-1]
    set driver [expr {[llength $numbers] == 5}]
    set instance [file dirname $pin]
    if {$side eq "capture"} {
        set capture_clock [expr {$capture_clock + $delay}]
    } elseif {$side eq "clock" && $pin eq $startpoint} {
        set cells [expr {$cells + $delay}]
        set side data
    } elseif {$side eq "clock" && $instance eq $startpoint} {
        set launch_clock [expr {$launch_clock + $delay}]
        set side data
    } elseif {$side eq "clock"} {
        set launch_clock [expr {$launch_clock + $delay}]
    } elseif {$instance eq $startpoint && $driver} {
        set clock_to_output $delay
    } elseif {$driver} {
        set cells [expr {$cells + $delay}]
        incr cell_count
    } else {
        set wires [expr {$wires + $delay}]
    }
}
regexp -line {^\s+(-?[0-9.]+)\s+slack} $report -> slack
puts "stages of $startpoint to $endpoint ($path_delay, $mode, $corner)"
foreach {label value} [list \
    "launch clock insertion" $launch_clock \
    "port external delay" $external_delay \
    "clock to output" $clock_to_output \
    "data path cells ($cell_count)" $cells \
    "data path wires" $wires \
    "capture clock insertion" $capture_clock \
    "clock uncertainty" $uncertainty \
    "clock reconvergence pessimism" $pessimism \
    "library [expr {$path_delay eq "max" ? "setup" : "hold"}] time" $check \
    "slack" $slack] {
    puts [format "  %-32s %9.4f" $label $value]
}
