# constants and scan enable
# These nets reach thousands of pins. Left to the placer's repair, they got
# up to a fifth more buffers than the kit's fanout limit of eight needs, and a
# tie cell drove 7,332 reset pins through 1,350 buffers. They are built here
# from the placed loads: a tie cell for every eight loads, and for scan_en a
# tree whose every net drives at most eight loads of one cluster. The pixel
# reset is left to the repair: it is timed by recovery at the pixel clock,
# and a tree built by location alone put 6 ns on its longest path.

source [file join [file dirname [info script]] clusters.tcl]

# Where loads are sparse, eight of them can lie a millimetre apart, too far
# for a tie or a leaf buffer, so those serve loads within this reach.
set control_reach 150.0

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [[[$term getInst] getMaster] isBlock]} continue
        set box [$term getBBox]
        lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $loads
}

# nets of each kind, by what drives them and what they reach
proc control_nets {} {
    set ties {}
    set trees {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set count [llength [$net getITerms]]
        if {$count <= 9} continue
        if {[$net getName] eq "scan_en"} {
            lappend trees $net
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            if {[llength [net_loads $net]] > 8} { lappend ties $net }
        }
    }
    list $ties $trees
}

proc split_tie {net index} {
    set driver [net_driver $net]
    set cells [place_ties [[$driver getInst] getMaster] [[$driver getMTerm] getName] [net_loads $net] $index]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
    return $cells
}

proc place_ties {master output loads index} {
    set cells {}
    set count 0
    foreach group [cluster_loads $loads 8 $::control_reach] {
        lassign [load_centre $group] x y
        set tie [odb::dbInst_create $::block $master control_tie_${index}_$count]
        set tie_net [odb::dbNet_create $::block control_tie_${index}_${count}_net]
        [$tie findITerm $output] connect $tie_net
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $tie_net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend cells $tie
        incr count
    }
    return $cells
}

# Buffers grow with the level, as their clusters spread. From the second
# level up the nets run hundreds of microns, where switching neighbours move
# a weakly driven reset net by over half the supply.
proc build_signal_level {prefix loads level} {
    if {[llength $loads] <= 8} { return $loads }
    set master [lindex {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 3)}]]
    set next {}
    set count 0
    foreach group [cluster_loads $loads 8 [expr {$level == 0 ? $::control_reach : 0}]] {
        lassign [load_centre $group] x y
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${prefix}_$count]
        set net [odb::dbNet_create $::block ${prefix}_net_$count]
        [$buffer findITerm X] connect $net
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr count
    }
    build_signal_level ${prefix}_up $next [expr {$level + 1}]
}

# The top of a tree spans the die: a strong buffer at its middle drives it,
# and the net from the driver to that buffer is left to the repair.
proc connect_tree_top {net prefix top} {
    if {[llength $top] > 1 && [string match control_tree_* [[[lindex $top 0 0] getInst] getName]]} {
        lassign [load_centre $top] x y
        set root [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_16] ${prefix}_root]
        set root_net [odb::dbNet_create $::block ${prefix}_root_net]
        [$root findITerm X] connect $root_net
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        foreach load $top {
            set term [lindex $load 0]
            if {[$term getNet] ne "NULL"} { $term disconnect }
            $term connect $root_net
        }
        set top [list [list [$root findITerm A] $x $y]]
    }
    foreach load $top {
        set term [lindex $load 0]
        if {[$term getNet] ne $net} {
            if {[$term getNet] ne "NULL"} { $term disconnect }
            $term connect $net
        }
    }
}

proc build_signal_tree {net index} {
    connect_tree_top $net control_tree_$index [build_signal_level control_tree_$index [net_loads $net] 0]
}

proc build_control_nets {} {
    lassign [control_nets] tie_nets tree_nets
    set ties {}
    set index 0
    foreach net $tie_nets {
        lappend ties {*}[split_tie $net $index]
        incr index
    }
    foreach net $tree_nets {
        build_signal_tree $net $index
        incr index
    }
    # The ties and buffers are fixed: the repair may buffer their nets where
    # switching neighbours could move them, but neither remove nor resize a
    # cell of the trees.
    set buffers [get_cells control_tree_*]
    set_dont_touch [get_cells [lmap cell $ties { $cell getName }]]
    set_dont_touch $buffers
    puts [format "control nets: %d tie nets into %d tie cells, %d nets into trees of %d buffers" \
        [llength $tie_nets] [llength $ties] [llength $tree_nets] [llength $buffers]]
}

# The ties and trees are built again from where their loads stand, with the
# buffers that the repair put into the trees as loads.
proc rebuild_control_nets {} {
    unset_dont_touch [get_cells {control_tie_* control_tree_*}]
    set loads [dict create]
    set ties {}
    foreach inst [$::block getInsts] {
        if {![regexp {^control_tie_\d+_\d+$} [$inst getName]]} continue
        set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        set key [list [[$inst getMaster] getName] [[$output getMTerm] getName]]
        set net [$output getNet]
        foreach term [net_loads $net] { dict lappend loads $key $term }
        lappend ties $inst $net
    }
    foreach {inst net} $ties {
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
    }
    set index 10
    set cells {}
    dict for {key group} $loads {
        lassign $key master output
        lappend cells {*}[place_ties [[ord::get_db] findMaster $master] $output $group $index]
        incr index
    }
    set roots [rebuild_control_trees $index]
    set tree_buffers [get_cells control_tree_*]
    set_dont_touch [get_cells [lmap cell $cells { $cell getName }]]
    set_dont_touch $tree_buffers
    puts [format "control nets built again: %d tie cells, %d trees of %d buffers" [llength $cells] $roots [llength $tree_buffers]]
}

# Each tree is built again from its leaves, numbered from index; returns the
# number of trees.
proc rebuild_control_trees {index} {
    set roots {}
    foreach inst [$::block getInsts] {
        if {![string match control_tree_* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match control_tree_* [[$driver getInst] getName]]} continue
        if {$net ni $roots} { lappend roots $net }
    }
    foreach root $roots {
        set leaves {}
        set doomed {}
        set pending [list $root]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                if {$net ne $root || [string match control_tree_* [$inst getName]]} {
                    if {[string match control_tree_* [$inst getName]]} {
                        lappend doomed $inst
                        lappend pending [[$inst findITerm X] getNet]
                    } else {
                        set box [$term getBBox]
                        lappend leaves [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
            }
        }
        foreach inst $doomed {
            set net [[$inst findITerm X] getNet]
            foreach load $leaves { if {[[lindex $load 0] getNet] eq $net} { [lindex $load 0] disconnect } }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        connect_tree_top $root control_tree_$index [build_signal_level control_tree_$index $leaves 0]
        incr index
    }
    return [llength $roots]
}

# The scan-enable tree again, after the gated trees have moved the clock
# gates to the middle of their registers, so that no leaf of it runs to a
# gate's old place.
proc rebuild_scan_enable_tree {} {
    unset_dont_touch [get_cells control_tree_*]
    set trees [rebuild_control_trees 100]
    set_dont_touch [get_cells control_tree_*]
    puts [format "scan-enable trees built again after the clock gates moved: %d trees of %d buffers" \
        $trees [llength [get_cells control_tree_*]]]
}
