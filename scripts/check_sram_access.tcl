set script_dir [file dirname [info script]]
source [file join $script_dir timing_session.tcl]

# The macros capture an address at the clock and must finish the access
# within one period, though the read data is captured two edges later. The
# Liberty states no minimum period, so the clock-to-output of every data
# pin, at the routed clock slew and load and with the late derate, is held
# below the pixel period.
set late_derate 1.05
set period [get_property [get_clocks pix_clk] period]
puts "SRAM access of $layout_file, parasitics $spef_file"
puts "constraints $sdc_file, corner $corner, pix_clk period [format %.3f $period] ns, late derate $late_derate"

set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
if {[llength $srams] == 0} { error "no SRAM macro in $layout_file" }
set failing 0
puts [format "%-54s %-8s %6s %7s %7s %7s %7s  %s" macro size pins "slew" "load" "delay" "derated" margin]
foreach inst $srams {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set clock_pin [get_pins $name/A_CLK]
    set outputs [get_pins $name/A_DOUT*]
    if {[llength $outputs] == 0} { error "$name has no A_DOUT pins" }
    set worst 0.0
    set worst_slew 0.0
    set worst_load 0.0
    set arcs 0
    foreach output $outputs {
        with_output_to_variable report { report_dcalc -from $clock_pin -to $output -max -digits 4 }
        set slew ""
        set load ""
        foreach line [split $report \n] {
            regexp {input_net_transition = ([0-9.]+)} $line -> slew
            regexp {total_output_net_capacitance = ([0-9.]+)} $line -> load
            if {[regexp {^Delay = ([0-9.]+)} $line -> delay]} {
                if {$slew eq "" || $load eq ""} { error "no clock slew or load before the delay of [get_full_name $output]" }
                incr arcs
                if {$delay > $worst} {
                    set worst $delay
                    set worst_slew $slew
                    set worst_load $load
                }
            }
        }
    }
    if {$arcs != 2 * [llength $outputs]} {
        error "$name: [llength $outputs] data pins gave $arcs delays, not a rising and a falling one each"
    }
    set derated [expr {$worst * $late_derate}]
    set margin [expr {$period - $derated}]
    set verdict [expr {$margin > 0 ? "PASS" : "FAIL"}]
    if {$margin <= 0} { incr failing }
    regexp {1P_([0-9]+x[0-9]+)_} $master -> size
    puts [format "%-54s %-8s %6d %7.4f %7.3f %7.4f %7.4f %7.4f  %s" $name $size [llength $outputs] $worst_slew $worst_load $worst $derated $margin $verdict]
}
if {$failing} {
    puts "SRAM ACCESS FAIL: $failing of [llength $srams] macros take longer than the period"
    exit 1
}
puts "SRAM ACCESS PASS: [llength $srams] macros within the period"
