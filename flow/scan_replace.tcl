source [file join [file dirname [info script]] design.tcl]
load_stage floorplan

# Flops are swapped for their scan twins by hand, before the power grid,
# because the stock scan replacement crashes on this kit once the grid exists.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net on the scan_en port" }

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} continue
    set twin [$db findMaster [dict get $scan_twin $name]]
    set flop_name [$inst getName]
    set replacement [odb::dbInst_create $block $twin ${flop_name}_scan]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            [$replacement findITerm [[$term getMTerm] getName]] connect $net
        }
    }
    [$replacement findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $replacement rename $flop_name
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && ![string match sg13g2_*lgcp* [$master getName]]} {
        puts "flop without a scan twin: [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "scan replacement: $swapped flops swapped, $plain left without a twin"
if {$plain} { error "$plain flops have no scan twin" }

write_db $build/scan.odb
