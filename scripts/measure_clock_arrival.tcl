set corner $::env(CORNER)
source [file join [file dirname [info script]] measure_views.tcl]

set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set spef_file $::env(SPEF_FILE)
set arrival_file $::env(ARRIVAL_FILE)
foreach file [list $def_file $sdc_file $spef_file] {
    if {![file readable $file]} { error "cannot read $file" }
}
read_def $def_file
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]
puts "pix_clk arrival of $def_file at the $corner corner under $sdc_file, parasitics $spef_file"

# arrival at every clock pin of pix_clk, by kind of sink
# Spare flops have no clock until a fix uses them, so they are not sinks.
set arrivals [dict create flops {} SRAMs {}]
foreach pin [all_registers -clock_pins] {
    if {"pix_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
    set kind [expr {$master in $sram_masters ? "SRAMs" : "flops"}]
    dict lappend arrivals $kind [get_property $pin arrival_max_rise]
}

set handle [open $arrival_file w]
puts $handle "corner\tsinks\tpins\tmean_ns\tmin_ns\tmax_ns"
foreach kind {flops SRAMs} {
    set values [dict get $arrivals $kind]
    if {[llength $values] == 0} { error "no $kind clock pin on pix_clk" }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set row [list $corner $kind [llength $values] [format %.3f [expr {$sum / [llength $values]}]] \
        [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]]
    puts $handle [join $row \t]
    puts [format "pix_clk  %-6s %5d pins, mean %s ns, %s to %s ns" {*}[lrange $row 1 end]]
}
close $handle
