source [file join [file dirname [info script]] design.tcl]
load_stage spares
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc database_units {value} { expr {round($value * $::dbu)} }

# clock gates and the spread of their leaf nets
set gated_nets {}
set longest_leaf 0.0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$net getName]
    set box [$net getTermBBox]
    set span [microns [expr {[$box dx] + [$box dy]}]]
    if {$span > $longest_leaf} {
        set longest_leaf $span
        set longest_gate [$inst getName]
    }
}
puts [format "clock gates: %d, longest leaf net %.1f um half perimeter (%s)" [llength $gated_nets] $longest_leaf $longest_gate]

# The sram clock pins are taken off the clock before the tree is built and
# joined to the register tree afterwards, so that they get no macro tree of
# their own and can lead the flops.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    $pin disconnect
    lappend sram_clock_pins $pin
}

# pix_clk trunk
# From the pin at the middle of the west edge the clock runs east on Metal5,
# with double width and spacing, to a root buffer at the centre of the core.
# Every trunk buffer, the root too, is fixed in the row of the pin before
# legalization, which moves the cells under it away, so that the trunk needs no
# jog on another layer.
set port [$block findBTerm pix_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set entry_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set core [$block getCoreArea]
set first_x [expr {[microns [$core xMin]] + 5.0}]
set centre_x [expr {[microns [expr {([$core xMin] + [$core xMax]) / 2}]]}]
set segment_length 550.0
set segments [expr {int(ceil(($centre_x - $first_x) / $segment_length))}]

proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    error "no row at [microns $x] [microns $y]"
}
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_net [$port getNet]
set sinks [lmap term [$clock_net getITerms] { set term }]
set trunk_nets [list $clock_net]
set trunk_buffers {}
set net $clock_net
for {set index 0} {$index <= $segments} {incr index} {
    set buffer [odb::dbInst_create $block $trunk_master pix_clk_trunk_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block pix_clk_trunk_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set x [database_units [expr {$first_x + $index * ($centre_x - $first_x) / $segments}]]
    set row [row_at $x [database_units $entry_y]]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    $buffer setOrient [$row getOrient]
    $buffer setLocation [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}] [$row_box yMin]
    $buffer setPlacementStatus FIRM
    lappend trunk_buffers $buffer
    if {$index < $segments} { lappend trunk_nets $net }
}
set tap_net $net
foreach term $sinks {
    $term disconnect
    $term connect $tap_net
}
detailed_placement

create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[info commands keep_nets_on_layers] ne ""} {
    keep_nets_on_layers [lmap net $trunk_nets { $net getName }] Metal5
}
set_dont_touch [get_cells [lmap buffer $trunk_buffers { $buffer getName }]]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
puts [format "pix_clk trunk: %d buffers from x %.1f to the root at %.1f %.1f" [llength $trunk_buffers] $first_x $centre_x $entry_y]

# trees behind the clock gates first, then the tree from the root and the
# cfg_clk tree
# The gated trees are built first so that the tree from the root sees their
# latency and gives the gates an earlier clock. The flags repeat the kit's
# limits, because they replace the defaults: Liberty's fanout of 8 holds on
# clock nets too. With buffers at most 400 um apart the tree from the root
# had nine levels, with 1,000 five, and drew 0.4 mW less at idle. Its sink
# clusters keep to the gated trees' reach, since without it the tree builder
# filled clusters of eight up to 960 um wide.
source [file join [file dirname [info script]] gated_trees.tcl]
set tree_options [list -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_size 8 -sink_clustering_max_diameter $clock_reach \
    -distance_between_buffers 1000 {*}$cts_tool_options]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$tap_net getName] cfg_clk] {*}$tree_options
set_propagated_clock [all_clocks]

# srams on the register tree
# Each sram clock joins the tree a set number of levels above the leaf net
# of the nearest flop that no clock gate drives, where a net with room for
# one more load is found, so that it leads the flops. The lead helps hold into the sram and
# the two-cycle read.
set sram_lead_levels 5
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}
proc load_count {net} {
    expr {[llength [$net getITerms]] - 1}
}
# the chain of nets from a flop's clock pin up to the root, empty if a
# clock gate stands on the way
proc chain_to_root {inst} {
    set chain [list [[$inst findITerm CLK] getNet]]
    while 1 {
        set driver [driver_of [lindex $chain end]]
        if {$driver eq "NULL"} { return {} }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
        if {[$input getNet] eq $::tap_net} { return $chain }
        lappend chain [$input getNet]
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
    }
}
foreach pin $sram_clock_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry best nearest
        set chain [chain_to_root $nearest]
        if {[llength $chain]} break
    }
    set level [expr {min($sram_lead_levels, [llength $chain] - 1)}]
    while {$level < [llength $chain] - 1 && [load_count [lindex $chain $level]] >= 8} {
        incr level
    }
    set net [lindex $chain $level]
    $pin connect $net
    puts [format "sram clock %s joins %s, %d of %d levels up, (%d loads), %.1f um from the nearest flop" \
        [[$pin getInst] getName] [$net getName] $level [expr {[llength $chain] - 1}] [load_count $net] [microns $best]]
}

# clock buffers in front of the srams
# The ungated flops nearest to the north arm can lie over 600 um from an SRAM,
# too far for the clock pin's slew limit. Each SRAM clock pin gets a buffer
# just beyond its halo, and one more halfway where the tree is over 300 um away.
set halo 20.0
foreach pin $sram_clock_pins {
    set macro [[$pin getInst] getName]
    lassign [[[driver_of [$pin getNet]] getInst] getLocation] driver_x driver_y
    lassign [in_front_of $pin $halo] x y
    set front [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $macro/A_CLK] \
        -location [list [microns $x] [microns $y]] -buffer_name sram_clock -net_name sram_clock_net]
    set length [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$length > 300.0} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [get_full_name $front]/A] \
            -location [list [microns [expr {($driver_x + $x) / 2}]] [microns [expr {($driver_y + $y) / 2}]]] \
            -buffer_name sram_clock -net_name sram_clock_net
    }
    puts [format "sram clock %s: %.1f um from the tree, %d buffers" $macro $length [expr {$length > 300.0 ? 2 : 1}]]
}

# copying gates on their sources' leaf
# Registers that take other registers' outputs straight, as the active banks
# take the pending ones on a commit, meet hold only by their clock-to-output
# time less the skew and the on-chip variation of the clock paths that they
# do not share, which left hundreds of such paths a few tens of picoseconds
# short of the margin. A gate most of whose registers copy so is put on one
# leaf of the tree from the root with the gates that it copies from, where
# they share the clock path down to the leaf; a gate that is not one of
# them makes room. Neither is moved where its new leaf would span more than
# the reach, because gates moved so from across the core left leaves of the
# tree builder up to 1,000 um wide.
proc gate_registers {net} {
    set registers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[string match clkbuf_gate_* [$inst getName]]} {
            lappend registers {*}[gate_registers [[$inst findITerm X] getNet]]
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            lappend registers $inst
        }
    }
    return $registers
}
proc gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        if {[string match sg13g2_slgcp* [[$source getMaster] getName]]} { return $source }
        if {![string match clkbuf_gate_* [$source getName]]} { return "" }
        set net [[$source findITerm A] getNet]
    }
}
proc span_with {net term} {
    set loads {}
    foreach other [concat [$net getITerms] [list $term]] {
        if {[$other isOutputSignal]} continue
        set box [$other getBBox]
        lappend loads [list $other [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    load_span $loads
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set groups {}
foreach gate $gates {
    set registers [gate_registers [[$gate findITerm GCLK] getNet]]
    set copies 0
    set sources {}
    foreach inst $registers {
        set driver [driver_of [[$inst findITerm D] getNet]]
        if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL"} continue
        set source [gate_above [$driver getInst]]
        if {$source eq "" || $source eq $gate} continue
        incr copies
        if {$source ni $sources} { lappend sources $source }
    }
    if {2 * $copies >= [llength $registers] && [llength $sources] && [llength $sources] < 8} {
        lappend groups [list $gate {*}$sources]
    }
}
set placed {}
set gates_moved 0
foreach group $groups {
    set counts [dict create]
    foreach gate $group { dict incr counts [[[$gate findITerm CLK] getNet] getName] }
    set target [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set target_net [$block findNet $target]
    foreach gate $group {
        set input [$gate findITerm CLK]
        if {[$input getNet] eq $target_net || $gate in $placed} continue
        if {[span_with $target_net $input] > $clock_reach} continue
        set own_net [$input getNet]
        if {[load_count $target_net] >= 8} {
            set guest ""
            foreach term [$target_net getITerms] {
                set other [$term getInst]
                if {[$term isInputSignal] && [string match sg13g2_slgcp* [[$other getMaster] getName]] && $other ni $group && $other ni $placed
                    && [span_with $own_net $term] <= $clock_reach} {
                    set guest $term
                    break
                }
            }
            if {$guest eq ""} continue
            $guest disconnect
            $guest connect $own_net
        }
        $input disconnect
        $input connect $target_net
        incr gates_moved
    }
    lappend placed {*}$group
}
puts "copying gates: [llength $groups] groups, $gates_moved gates moved to their sources' leaf"

# leaves of clock gates split to the reach
# The tree builder keeps its register clusters within the reach, but it
# gathered clock gates on leaves up to 470 um wide. Such a leaf keeps the
# cluster nearest to its buffer, and every other cluster gets a copy of the
# buffer at its centre on the same net above, where that net has room, so
# that the gates keep their level of the tree.
proc gate_leaf_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {![string match sg13g2_slgcp* [[[$term getInst] getMaster] getName]]} { return {} }
        set box [$term getBBox]
        lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $loads
}
set split_leaves 0
set split_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_gate_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set parent [[$inst findITerm A] getNet]
    set loads [gate_leaf_loads $net]
    if {[llength $loads] < 2 || [load_span $loads] <= $clock_reach} continue
    set groups [cluster_loads $loads 8 $clock_reach]
    lassign [$inst getLocation] buffer_x buffer_y
    set ranked [lmap group $groups {
        lassign [load_centre $group] x y
        list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $group
    }]
    set ranked [lrange [lsort -real -index 0 $ranked] 1 end]
    if {[load_count $parent] + [llength $ranked] > 8} continue
    foreach entry $ranked {
        set group [lindex $entry 1]
        lassign [load_centre $group] x y
        set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split_buffers]
        set copy_net [odb::dbNet_create $block clknet_split_$split_buffers]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm X] connect $copy_net
        foreach load $group {
            set term [lindex $load 0]
            $term disconnect
            $term connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr split_buffers
    }
    incr split_leaves
}
detailed_placement
puts "leaves of clock gates split to the reach: $split_leaves, $split_buffers buffers added"

# sizes of the leaf buffers from the root
# The tree builder makes nearly every buffer a sg13g2_buf_16, whose clock
# edges at the gates and registers stand near 50 ps against an aim of 200.
# Each leaf buffer is made the smallest size that keeps the edges at its
# loads within the aim, since these buffers run in every window, idle
# included. A leaf that drives only clock gates aims at 0.3 ns and may be a
# sg13g2_buf_2, because a gate's edge reaches no register. Made smaller on
# every level, the tree came 0.6 ns later.
proc clock_leaf {inst} {
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {[$term isInputSignal] && [string match clkbuf* [[$term getInst] getName]]} { return 0 }
    }
    return 1
}
proc worst_edge_at_loads {inst} {
    set worst 0.0
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}
set clock_edge_aim 0.2
set gate_edge_aim 0.3
proc only_gates {inst} {
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {[$term isInputSignal] && ![string match sg13g2_slgcp* [[[$term getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}
estimate_parasitics -placement
set leaves 0
set resized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_gate_* [$inst getName]]} continue
    set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    if {![clock_leaf $inst]} continue
    incr leaves
    set current [$inst getMaster]
    set aim [expr {[only_gates $inst] ? $gate_edge_aim : $clock_edge_aim}]
    if {[only_gates $inst]} { set sizes [linsert $sizes 0 sg13g2_buf_2] }
    foreach size $sizes {
        if {$size eq [$current getName]} break
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[worst_edge_at_loads $inst] <= $aim} {
            incr resized
            break
        }
        $inst swapMaster $current
    }
}
puts "leaf buffers from the root: $leaves, $resized made smaller"

# scan enable to the clock gates' new places
# The gated trees move each clock gate to the middle of its registers, up to
# 700 um from the scan-enable leaf that was built for its old place, and a
# leaf of the kit's weakest buffer then drove its test enable past the
# pin's slew limit at the slow corner.
source [file join [file dirname [info script]] control_nets.tcl]
rebuild_scan_enable_tree

# scan chains by clock arrival
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]
reorder_scan_chains $build/scan_chains.txt $build/scan_chains_cts.txt

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clocks pix_clk -scenes slow -digits 3
report_scenes cts_before_repair

repair_design
repair_timing -setup -setup_margin 0.05
repair_hold 0.1
detailed_placement
global_connect

estimate_parasitics -placement
report_scenes cts
report_cts -out_file $build/cts_tree.rpt
report_clock_skew -digits 3
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 3
}
foreach pin $sram_clock_pins {
    report_arrival -scene slow -digits 3 [get_pins [[$pin getInst] getName]/A_CLK]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt
report_design_area

check_placement -verbose
fail_on_unconstrained $build/cts_unconstrained.rpt
fail_on_macros
fail_on_supply

write_db $build/cts.odb
