# scan chains ordered again once the clock tree stands
# Each chain keeps its flops, ports and length. The flops behind one clock
# gate, or of one leaf net of the tree from the root, follow each other, and
# these groups are walked from near to near, with a penalty on a step to a
# group whose clock does not come at least 20 ps earlier than the last one's.
# A step between groups shares little of the clock path, so the on-chip
# variation of the rest costs it about 50 ps of hold, which a step within a
# group does not pay. Shift setup has ample slack for the opposite skew.

source [file join [file dirname [info script]] scan_common.tcl]

set scan_late_step -0.02
set scan_late_penalty 10000.0

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_position {inst} {
    lassign [$inst getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# A buffer that only fed a scan input is taken out with its net.
proc release_scan_input {term} {
    set net [$term getNet]
    $term disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set upstream [$input getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::scan_buffers_removed
        set net $upstream
    }
}

# the clock gate above a register, else its leaf net
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [$net getName] }
        set source [$driver getInst]
        if {[string match sg13g2_slgcp* [[$source getMaster] getName]]} { return [$source getName] }
        if {![string match clkbuf_gate_* [$source getName]]} { return [[[$inst findITerm CLK] getNet] getName] }
        set net [[$source findITerm A] getNet]
    }
}

proc order_chain {members start} {
    set groups [dict create]
    foreach inst $members {
        set pin [get_pins [$inst getName]/CLK]
        dict lappend groups [clock_group $inst] [list $inst [scan_position $inst] [get_property $pin arrival_min_rise]]
    }
    set ordered {}
    set here $start
    set latency 1e9
    while {[dict size $groups]} {
        set best ""
        set best_cost 1e30
        dict for {name items} $groups {
            set group_latency [lindex [lsort -real -index 2 $items] end 2]
            set near 1e30
            foreach item $items { set near [expr {min($near, [scan_distance $here [lindex $item 1]])}] }
            set cost [expr {$near + $::scan_late_penalty * max(0.0, $group_latency - $latency - $::scan_late_step)}]
            if {$cost < $best_cost} { set best_cost $cost; set best $name }
        }
        set items [dict get $groups $best]
        dict unset groups $best
        set latency [lindex [lsort -real -index 2 $items] 0 2]
        while {[llength $items]} {
            set index 0
            set near 1e30
            for {set i 0} {$i < [llength $items]} {incr i} {
                set distance [scan_distance $here [lindex $items $i 1]]
                if {$distance < $near} { set near $distance; set index $i }
            }
            set item [lindex $items $index]
            set items [lreplace $items $index $index]
            lappend ordered [lindex $item 0]
            set here [lindex $item 1]
        }
    }
    if {[first_stage [lindex $ordered end]]} {
        for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $ordered $index]]} break
        }
        set swap [lindex $ordered $index]
        lset ordered $index [lindex $ordered end]
        lset ordered end $swap
    }
    return $ordered
}

proc chain_length {members} {
    set length 0.0
    for {set i 1} {$i < [llength $members]} {incr i} {
        set length [expr {$length + [scan_distance [scan_position [lindex $members [expr {$i - 1}]]] [scan_position [lindex $members $i]]]}]
    }
    return $length
}

proc reorder_scan_chains {chain_file ordered_file} {
    set handle [open $chain_file]
    set chains {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock port_in port_out count]} {
            lappend chains [list $index $clock $port_in $port_out]
            set members($index) {}
        } else {
            set inst [$::block findInst $line]
            if {$inst eq "NULL"} { error "scan chain member $line is not in the design" }
            lappend members($index) $inst
        }
    }
    close $handle
    set ::scan_buffers_removed 0
    set output [open $ordered_file w]
    foreach chain $chains {
        lassign $chain index clock port_in port_out
        set old $members($index)
        set first_input [[lindex $old 0] findITerm SCD]
        set scan_in_net [$first_input getNet]
        regsub -all {[^A-Za-z0-9]+} $port_out _ label
        set gate [$::block findInst "scan_gate_[string trim $label _]"]
        if {$gate eq "NULL"} { error "chain $index has no scan-out gate" }
        set gate_input [$gate findITerm A]
        set start [scan_position [lindex $old 0]]
        set new [order_chain $old $start]
        set before [chain_length $old]

        $first_input disconnect
        foreach inst [lrange $old 1 end] { release_scan_input [$inst findITerm SCD] }
        set previous $scan_in_net
        foreach inst $new {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        release_scan_input $gate_input
        $gate_input connect $previous

        puts [format "scan chain %d: %d flops, %.0f um of hops before, %.0f um after" $index [llength $new] $before [chain_length $new]]
        puts $output "chain $index $clock $port_in $port_out [llength $new]"
        foreach inst $new { puts $output [$inst getName] }
    }
    close $output
    puts "scan chains: $::scan_buffers_removed buffers on scan inputs removed"
}
