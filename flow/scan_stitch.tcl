# scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_common.tcl]

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend flops [clock_root $clock_net] $inst
}
dict for {root members} $flops {
    puts "scan: [llength $members] flops clocked from '$root'"
}
foreach root [dict keys $flops] {
    if {$root ni {pix_clk cfg_clk}} { error "flops clocked from '$root' belong to no chain" }
}

# Serpentine order: the flops are cut into horizontal strips of equal count,
# each strip is walked in x, and alternate strips are walked back.
proc order_by_location {members strips} {
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend keyed [list $inst $x $y]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set ordered {}
    set count [llength $keyed]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set row [lsort -integer -index 1 [lrange $keyed $first $last]]
        if {$strip % 2} { set row [lreverse $row] }
        foreach item $row { lappend ordered [lindex $item 0] }
    }
    return $ordered
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}_net"]
        $port connect $net
    }
    return $net
}

# The scan outputs are released from their constant drivers and driven
# through an AND with scan_en, so that they stay low in functional use.
proc drive_scan_out {name last} {
    set net [port_net $name]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        $term disconnect
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set used 0
            foreach other [$inst getITerms] { if {[$other getNet] ne "NULL" && ![$other isSupply]} { set used 1 } }
            if {!$used} { odb::dbInst_destroy $inst }
        }
    }
    regsub -all {[^A-Za-z0-9]+} $name _ label
    set gate [odb::dbInst_create $::block [$::db findMaster sg13g2_and2_1] "scan_gate_[string trim $label _]"]
    set tail [[$last findITerm Q] getNet]
    if {$tail eq "NULL"} {
        set tail [odb::dbNet_create $::block "[$last getName]_scan_q"]
        [$last findITerm Q] connect $tail
    }
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect [$::block findNet scan_en]
    [$gate findITerm X] connect $net
    lassign [$last getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

proc stitch {members port_in port_out} {
    set count [llength $members]
    if {[first_stage [lindex $members end]]} {
        for {set index [expr {$count - 2}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $members $index]]} break
        }
        set swap [lindex $members $index]
        lset members $index [lindex $members end]
        lset members end $swap
    }
    set previous [port_net $port_in]
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }
    drive_scan_out $port_out [lindex $members end]
    return $members
}

set chain_file [open $build/scan_chains.txt w]
set pixel_flops [order_by_location [dict get $flops pix_clk] 64]
set count [llength $pixel_flops]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    set members [stitch [lrange $pixel_flops $first $last] "scan_in\[$chain\]" "scan_out\[$chain\]"]
    puts $chain_file "chain $chain pix_clk scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach inst $members { puts $chain_file [$inst getName] }
}
set members [stitch [order_by_location [dict get $flops cfg_clk] 4] "scan_in\[8\]" "scan_out\[8\]"]
puts $chain_file "chain 8 cfg_clk scan_in\[8\] scan_out\[8\] [llength $members]"
foreach inst $members { puts $chain_file [$inst getName] }
close $chain_file
puts "scan: 8 chains of [expr {$count / 8}] to [expr {($count + 7) / 8}] flops on pix_clk, one of [llength $members] on cfg_clk"
