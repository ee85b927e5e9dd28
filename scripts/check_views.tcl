set corner $::env(CORNER)
source [file join [file dirname [info script]] measure_views.tcl]

set design $design_name
set views_dir $::env(VIEWS_DIR)
set reports_dir [file join $::env(SIGNOFF_REPORTS) $cell_corner]
set sdc_file $::env(SDC_FILE)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir
puts "views of $design in $views_dir at the $corner corner, sign-off reports in $reports_dir"

set failures 0
proc judge {name met text} {
    if {$met} {
        puts [format "  %-14s %s" $name $text]
    } else {
        puts [format "  %-14s %s  FAIL" $name $text]
        incr ::failures
    }
}
proc finish {} {
    if {$::failures} {
        puts "VIEWS FAIL, faults: $::failures"
        exit 1
    }
    puts "VIEWS PASS"
}

# outline and pin rules of the floorplan
# The die is that of the final layout, which must be the frozen outline where
# the design settings fix one. The keep-out is the floorplan script's and the
# pin rules are the floorplan check's own table, so none is kept twice.
proc text_of {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}
set scripts [file dirname [info script]]
set floorplan [text_of [file join $scripts .. flow floorplan.tcl]]
set found [regexp -all -inline -line {^set keepout ([0-9.]+)$} $floorplan]
if {![llength $found]} { error "no keepout in the floorplan script" }
set keepout [lindex $found end]

set layout_def $::env(LAYOUT_DEF)
if {![file readable $layout_def]} { error "cannot read $layout_def" }
set handle [open $layout_def]
set header [read $handle 20000]
close $handle
if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $header -> def_units] ||
    ![regexp -line {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $header -> def_width def_height]} {
    error "no units or die area in $layout_def"
}
set die_width [expr {double($def_width) / $def_units}]
set die_height [expr {double($def_height) / $def_units}]
set frozen_outline [design_setting frozen_outline]
if {![regexp {\nset pin_rules \{([^\}]*)\}} [text_of [file join $scripts check_floorplan.tcl]] -> pin_rules]} {
    error "no pin rules in the floorplan check"
}

# ports and figures of the sign-off
set sta_file [file join $reports_dir sta.tsv]
if {![file readable $sta_file]} { error "cannot read $sta_file" }
set interfaces {
    "pixel input"   s_axis_*
    "output stream" m_axis_*
    "DRAM master"   m_axi_*
    "register port" reg_*
}
proc interface_of {port} {
    foreach {name pattern} $::interfaces {
        if {[string match $pattern $port]} { return $name }
    }
    return ""
}
proc keep_worst {array_name key slack} {
    upvar #0 $array_name worst
    if {![info exists worst($key)] || $slack < $worst($key)} { set worst($key) $slack }
}
set signoff_ports [dict create]
set handle [open $sta_file]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        port { dict set signoff_ports [lindex $fields 1] [lindex $fields 2] }
        reference { set mean_arrival([lindex $fields 1]) [lindex $fields 3] }
        slack {
            lassign $fields - - role top_port slack end start
            set roles {setup {inputs setup} hold {inputs hold} {output setup} {outputs setup} {output hold} {outputs hold}}
            if {![dict exists $roles $role]} continue
            set role [dict get $roles $role]
            set port [expr {$top_port ? $end : $start}]
            set interface [interface_of $port]
            if {$interface ne ""} { keep_worst signoff_worst [list $interface {*}$role] $slack }
        }
    }
}
close $handle
foreach clock {pix_clk cfg_clk} {
    if {![info exists mean_arrival($clock)]} { error "no mean arrival of $clock in $sta_file" }
}

# views
proc read_view {command file} {
    if {![file readable $file] || [catch {$command $file} message]} {
        judge "views" 0 "cannot read $file [expr {[info exists message] ? $message : ""}]"
        finish
    }
}
set lef_file [file join $views_dir $design.lef]
set liberty_file [file join $views_dir ${design}_$corner.lib]
read_view read_lef $lef_file
read_view read_liberty $liberty_file
set master [[ord::get_db] findMaster $design]
set model [get_lib_cells -quiet */$design]
judge "views" [expr {$master ne "NULL" && [llength $model] == 1}] \
    "$design in [file tail $lef_file]: [expr {$master ne "NULL" ? "found" : "missing"}], in [file tail $liberty_file]: [llength $model] cells"
if {$master eq "NULL" || [llength $model] != 1} finish

# outline
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set outline_met [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}]
set outline_text [format "SIZE %.2f BY %.2f, die %.2f x %.2f um in %s" $width $height $die_width $die_height [file tail $layout_def]]
if {[llength $frozen_outline]} {
    lassign $frozen_outline frozen_width frozen_height
    if {abs($frozen_width - $die_width) >= 0.001 || abs($frozen_height - $die_height) >= 0.001} { set outline_met 0 }
    append outline_text [format ", frozen %.2f x %.2f um" $frozen_width $frozen_height]
}
judge "outline" $outline_met $outline_text

# pins against the signed-off ports
set lef_ports [dict create]
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set lef_ports [$term getName] [string tolower [$term getIoType]]
}
set liberty_ports [dict create]
foreach pin [get_lib_pins -of_objects $model] {
    dict set liberty_ports [get_name $pin] [get_property $pin direction]
}
set pin_faults {}
foreach {view ports} [list LEF $lef_ports "$corner Liberty" $liberty_ports] {
    dict for {name direction} $signoff_ports {
        if {![dict exists $ports $name]} {
            lappend pin_faults "$name missing from the $view"
        } elseif {[dict get $ports $name] ne $direction} {
            lappend pin_faults "$name [dict get $ports $name] in the $view"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $signoff_ports $name]} { lappend pin_faults "$name in the $view is no port of the layout" }
    }
}
judge "pins" [expr {[llength $pin_faults] == 0}] \
    "[dict size $signoff_ports] ports signed off, [dict size $lef_ports] in the LEF, [dict size $liberty_ports] in the Liberty [lrange $pin_faults 0 4]"

# pin sides
# The east pins stand below the keep-out and the north pins west of it.
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]
set misplaced {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set wanted ""
    foreach {pattern side} $pin_rules {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set boxes {}
    foreach pin [$term getMPins] { lappend boxes {*}[$pin getGeometry] }
    if {$wanted eq "" || [llength $boxes] == 0} {
        lappend misplaced "$name (no rule or no shape)"
        continue
    }
    foreach box $boxes {
        set lx [microns [$box xMin]]
        set ly [microns [$box yMin]]
        set ux [microns [$box xMax]]
        set uy [microns [$box yMax]]
        set edges {}
        if {$lx < 0 || $ly < 0 || $ux > $width || $uy > $height} { lappend edges outside }
        if {$lx <= 0} { lappend edges west }
        if {$ux >= $width} { lappend edges east }
        if {$ly <= 0} { lappend edges south }
        if {$uy >= $height} { lappend edges north }
        set good [expr {$wanted in $edges && "outside" ni $edges}]
        if {$wanted eq "east" && $uy > $keepout_y} { set good 0 }
        if {$wanted eq "north" && $ux > $keepout_x} { set good 0 }
        if {!$good} {
            lappend misplaced [format "%s on %s at (%.2f, %.2f)" $name [expr {[llength $edges] ? $edges : "no edge"}] $lx $ly]
        }
    }
}
judge "pin sides" [expr {[llength $misplaced] == 0}] \
    "[dict size $lef_ports] signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# wrapper with every pin of the model on a top port
set buses [dict create]
dict for {name direction} $liberty_ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set range [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : [list $bit $bit]}]
        dict set buses $base [list $direction [list [expr {max($bit, [lindex $range 0])}] [expr {min($bit, [lindex $range 1])}]]]
    } else {
        dict set buses $name [list $direction {}]
    }
}
set wrapper_file [file join $work_dir ${design}_wrapper_$corner.v]
set handle [open $wrapper_file w]
puts $handle "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
    lassign $port direction range
    puts $handle "  $direction [expr {[llength $range] ? "\[[join $range :]\] " : ""}]$name;"
}
puts $handle "  $design macro ([join [lmap name [dict keys $buses] { format {.%s(%s)} $name $name }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper_file
link_design ${design}_wrapper

# functional constraints at the boundary
# A black box has no register to refer a port budget to, so the constraints are
# read without the helper that finds one. Every budget that they count from the
# mean clock arrival is moved by the mean arrival that the sign-off reports for
# this corner, later for inputs and earlier for outputs. Budgets counted from
# the clock edge stay as they are, and the lines on inner pins match nothing.
if {![file readable $sdc_file]} { error "cannot read $sdc_file" }
set boundary_sdc [file join $work_dir ${design}_wrapper_$corner.sdc]
set handle [open $boundary_sdc w]
foreach line [split [text_of $sdc_file] \n] {
    if {![string match "source */sdc.tcl" [string trim $line]]} { puts $handle $line }
}
close $handle
proc at_mean_arrival {clock} { list -clock $clock -from_mean_arrival }
foreach {command sign} {set_input_delay 1 set_output_delay -1} {
    rename $command sdc_$command
    proc $command {args} [string map [list SIGN $sign COMMAND sdc_$command] {
        set at [lsearch -exact $args -from_mean_arrival]
        if {$at >= 0} {
            set args [lreplace $args $at $at]
            set clock [lindex $args [lsearch -exact $args -clock]+1]
            set value [lsearch -regexp $args {^-?[0-9.]+$}]
            lset args $value [expr {[lindex $args $value] + SIGN * $::mean_arrival($clock)}]
        }
        COMMAND {*}$args
    }]
}
read_sdc $boundary_sdc
set_propagated_clock [all_clocks]

# port slacks
foreach port [get_ports *] {
    set name [get_full_name $port]
    set interface [interface_of $name]
    if {$interface eq ""} continue
    set direction [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}]
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
        if {$slack ne "" && abs($slack) < 1e6} { keep_worst views_worst [list $interface $direction $check] $slack }
    }
}

puts [format "  port budgets from the mean clock arrival, pix_clk %.3f ns, cfg_clk %.3f ns" \
    $mean_arrival(pix_clk) $mean_arrival(cfg_clk)]
puts [format "  %-14s %-8s %10s %10s %10s %10s" interface ports "setup" "sign-off" "hold" "sign-off"]
proc figure {array_name key} {
    upvar #0 $array_name worst
    if {![info exists worst($key)]} { return none }
    format %.3f $worst($key)
}
foreach {interface pattern} $interfaces {
    foreach direction {inputs outputs} {
        set setup [figure views_worst [list $interface $direction setup]]
        set hold [figure views_worst [list $interface $direction hold]]
        set text [format "%-8s %10s %10s %10s %10s" $direction $setup [figure signoff_worst [list $interface $direction setup]] \
            $hold [figure signoff_worst [list $interface $direction hold]]]
        judge $interface [expr {$setup ne "none" && $hold ne "none" && $setup >= 0 && $hold >= 0}] $text
    }
}

finish
