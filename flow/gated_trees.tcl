# trees behind the clock gates
# The tree builder gives each gate a binary tree, 16 to 18 buffers for 64
# registers. Here the registers of a gate are cut into clusters of at most
# eight, and of at most the reach below, by halving along the longer side.
# Each cluster gets a leaf buffer at its centre, and the leaves hang on one
# buffer beside the gate, which moves to the middle of its leaves. Eight is
# the fanout floor of the kit's limit of eight loads a net.

source [file join [file dirname [info script]] clusters.tcl]

proc place_clock_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# A leaf cluster spans at most this reach, in um of half perimeter. A
# sg13g2_buf_4 leaf with eight register clock pins (23 fF) and a wire of
# about 1.5 times the half perimeter at the clock wire's 0.145 fF/um then
# drives 88 fF, which the kit's tables give as a 0.11 ns edge at the typical
# corner and 0.17 ns at the slow one. That is within the slow aim of 0.2 ns
# and leaves 40 ps against the 150 ps at typical for the router's detours and
# the wire's resistance. A leaf 1,080 um wide came to 159 ps.
set clock_reach 300.0

# loads: {iterm x y} items; returns the loads left for the driver, at most
# eight within the reach where one is given
proc build_clock_level {prefix loads master reach} {
    if {[llength $loads] <= 8 && ($reach <= 0 || [load_span $loads] <= $reach)} { return $loads }
    set next {}
    set index 0
    foreach group [cluster_loads $loads 8 $reach] {
        lassign [load_centre $group] x y
        set buffer [place_clock_buffer $master ${prefix}_$index $x $y]
        set net [clock_net ${prefix}_net_$index]
        [$buffer findITerm X] connect $net
        foreach load $group {
            set term [lindex $load 0]
            $term disconnect
            $term connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    build_clock_level ${prefix}_up $next sg13g2_buf_8 0
}

proc build_gated_tree {gate index} {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set box [$term getBBox]
        lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $loads]} { return 0 }
    set prefix clkbuf_gate_$index
    set top [build_clock_level $prefix $loads sg13g2_buf_4 $::clock_reach]
    lassign [load_centre $top] x y
    set added [expr {[llength $loads] > 8 || [load_span $loads] > $::gate_direct_span}]
    if {$added} {
        set root [place_clock_buffer sg13g2_buf_8 ${prefix}_root $x $y]
        set root_net [clock_net ${prefix}_root_net]
        [$root findITerm X] connect $root_net
        foreach load $top {
            set term [lindex $load 0]
            $term disconnect
            $term connect $root_net
        }
        [$root findITerm A] connect $net
    } else {
        foreach load $top {
            set term [lindex $load 0]
            if {[$term getNet] eq "NULL"} { $term connect $net }
        }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return 1
}

set gate_direct_span 100.0
set gate_index 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    build_gated_tree $inst $gate_index
    incr gate_index
}
set gate_buffers [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clkbuf_gate_*]]
puts "gated trees: $gate_index gates, $gate_buffers buffers"
detailed_placement
