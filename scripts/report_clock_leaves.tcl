set layout_file $::env(LAYOUT_FILE)
set sdc_file [file normalize $::env(SDC_FILE)]
set spef_files [dict create typical $::env(SPEF_TYPICAL) slow $::env(SPEF_SLOW)]
set listed [expr {[info exists ::env(LISTED)] ? $::env(LISTED) : 10}]
foreach file [list $layout_file $sdc_file {*}[dict values $spef_files]] {
    if {$file ne "" && ![file readable $file]} { error "cannot read $file" }
}
set extracted [expr {[dict get $spef_files typical] ne "" && [dict get $spef_files slow] ne ""}]

# views at the typical and slow corners, one scene each
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design_settings_only 1
source [file join [file dirname [info script]] .. flow libraries.tcl]
proc view_file {kind name} {
    set platform_file $::platform/$kind/$name
    if {[file exists $platform_file]} { return $platform_file }
    if {[string match sg13g2_* $name]} { return $::kit/sg13g2_stdcell/$kind/$name }
    return $::kit/sg13g2_sram/$kind/$name
}
set scenes {typical typ_1p20V_25C slow slow_1p08V_125C}
dict for {scene suffix} $scenes {
    read_liberty [view_file lib sg13g2_stdcell_$suffix.lib]
    foreach master $sram_masters {
        read_liberty [view_file lib ${master}_$suffix.lib]
    }
}
dict for {scene suffix} $scenes {
    define_scene $scene -liberty [list sg13g2_stdcell_$suffix {*}[lmap master $sram_masters { format %s_%s $master $suffix }]]
}

if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
} else {
    read_lef [view_file lef sg13g2_tech.lef]
    read_lef [view_file lef sg13g2_stdcell.lef]
    foreach master $sram_masters {
        read_lef [view_file lef $master.lef]
    }
    read_def $layout_file
}

# parasitics, read again after the constraints as for the port budgets
proc read_parasitics {} {
    if {$::extracted} {
        dict for {scene file} $::spef_files { read_spef -corner $scene $file }
    } else {
        source $::platform/setRC.tcl
        estimate_parasitics -placement
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics
puts "clock leaves of $layout_file under $sdc_file, parasitics [expr {$extracted ? "extracted ([dict values $spef_files])" : "estimated from the placement"}]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock network from the clock ports
# Buffers and inverters are followed to their outputs and clock gates to
# GCLK. A load that is a register, SRAM or gate clock pin is a sink. A net
# whose every load is a sink is a leaf, and a net that drives buffers as well
# as sinks is a branch with sinks, listed with the leaves.
proc kind_of {term} {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return sram }
    if {[string match sg13g2_slgcp* [$master getName]]} { return gate }
    if {[$master isSequential]} { return register }
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return tree }
    return other
}
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return NULL
}
proc term_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        if {$net ne "NULL"} { lappend pending $net }
    }
}
set seen [dict create]
set leaves {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads {}
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set kind [kind_of $term]
        lappend loads [term_centre $term]
        switch $kind {
            gate {
                if {[[$term getMTerm] getName] eq "CLK"} { lappend sinks [list $term $kind] }
                set output [[[$term getInst] findITerm GCLK] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
            tree {
                foreach output [[$term getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
            register - sram { lappend sinks [list $term $kind] }
        }
    }
    if {![llength $sinks]} continue
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    lappend leaves [list $net $span $sinks [llength $loads]]
}

# worst slew at each sink pin of a leaf, by scene
proc pin_slew {name scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 4 [get_pins $name] }
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $values]} { error "no slew at $name in $scene" }
    tcl::mathfunc::max {*}$values
}
proc leaf_source {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list - -] }
    if {[string match *dbBTerm* $driver]} { return [list [$driver getName] port] }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [expr {[string match clkbuf_gate_* $name] ? "gated tree" :
        [string match sg13g2_slgcp* $master] ? "gate" :
        [string match sram_clock* $name] ? "sram" :
        [string match pix_clk_trunk_* $name] ? "trunk" : "tree builder"}]
    list "$name ($master)" $kind
}

set rows {}
set pins {}
foreach leaf $leaves {
    lassign $leaf net span sinks load_count
    set worst {typical 0.0 slow 0.0}
    foreach sink $sinks {
        lassign $sink term kind
        set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        set slews {}
        foreach scene {typical slow} {
            set slew [pin_slew $name $scene]
            dict set slews $scene $slew
            dict set worst $scene [expr {max([dict get $worst $scene], $slew)}]
        }
        lappend pins [list $name $kind [$net getName] [dict get $slews typical] [dict get $slews slow]]
    }
    lassign [leaf_source $net] driver source
    lappend rows [list [$net getName] $driver $source [llength $sinks] $load_count $span [dict get $worst typical] [dict get $worst slow]]
}

# every leaf and branch with sinks, widest first
puts [format "%-48s %-52s %-12s %5s %5s %8s %8s %8s" net driver source sinks loads "span um" "typ ns" "slow ns"]
foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row net driver source sinks loads span typical slow
    puts [format "%-48s %-52s %-12s %5d %5d %8.1f %8.4f %8.4f" $net $driver $source $sinks $loads $span $typical $slow]
}

# summary by source, leaves apart from branches
puts ""
foreach {label test} {leaves {[lindex $row 3] == [lindex $row 4]} "branches with sinks" {[lindex $row 3] < [lindex $row 4]}} {
    set kind [lmap row $rows { expr $test ? {$row} : {[continue]} }]
    foreach source [lsort -unique [lmap row $kind { lindex $row 2 }]] {
        set group [lmap row $kind { expr {[lindex $row 2] eq $source ? $row : [continue]} }]
        set widest [lindex [lsort -real -decreasing -index 5 $group] 0]
        set slowest [lindex [lsort -real -decreasing -index 6 $group] 0]
        puts [format "%-12s %5d %s, largest span %7.1f um (%s), worst sink pin %.4f ns typical (%s), %.4f ns slow" \
            $source [llength $group] $label [lindex $widest 5] [lindex $widest 0] [lindex $slowest 6] [lindex $slowest 0] \
            [tcl::mathfunc::max {*}[lmap row $group { lindex $row 7 }]]]
    }
    set widest [lindex [lsort -real -decreasing -index 5 $kind] 0]
    puts [format "largest span of the %s %.1f um, %s, driven by %s, %d sinks" $label [lindex $widest 5] [lindex $widest 0] \
        [lindex $widest 1] [lindex $widest 3]]
}

# worst clock pins, registers and SRAMs apart from the gates
foreach {scene index} {typical 3 slow 4} {
    foreach {label kinds} {"register and SRAM" {register sram} gate {gate}} {
        set group [lmap pin $pins { expr {[lindex $pin 1] in $kinds ? $pin : [continue]} }]
        if {![llength $group]} continue
        set sorted [lsort -real -decreasing -index $index $group]
        puts [format "worst %s clock pins at the %s corner, %d pins:" $label $scene [llength $group]]
        foreach pin [lrange $sorted 0 [expr {$listed - 1}]] {
            puts [format "  %.4f ns  %-56s leaf %s" [lindex $pin $index] [lindex $pin 0] [lindex $pin 2]]
        }
    }
}
