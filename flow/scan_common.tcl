proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# The clock port behind a flop, traced back through buffers and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# First stages of synchronizers: a flop whose data comes straight from a port,
# a constant or a flop of the other clock. A chain must not end on one.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 1 }
    set source [$driver getInst]
    while {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
        set driver [driver_of [[$source findITerm A] getNet]]
        if {$driver eq "NULL"} { return 1 }
        set source [$driver getInst]
    }
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} { return 1 }
    if {[$source findITerm SCD] ne "NULL"} {
        set own [clock_root [[$inst findITerm CLK] getNet]]
        set other [clock_root [[$source findITerm CLK] getNet]]
        if {$own ne $other} { return 1 }
    }
    return 0
}

