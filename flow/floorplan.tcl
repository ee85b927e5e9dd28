source [file join [file dirname [info script]] design.tcl]

read_verilog $build/synth.v
link_design $design_name
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# measured area
# Flops count at the area of their scan twins, which replace them before
# placement starts, so that the starting utilization is the one measured.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The die is a 4:3 rectangle. Standard cells and macros fill 52% of the core
# less the keep-out, so with die height h and core margin m:
# (4h/3 - 2m)(h - 2m) - (keepout - m)^2 = (cells + macros) / 0.52
set utilization 0.52
set core_margin 10.0
set keepout 250.0
set free_area [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {4.0 / 3.0}]
set b [expr {-2.0 * $core_margin * (4.0 / 3.0 + 1.0)}]
set c [expr {4.0 * $core_margin * $core_margin - pow($keepout - $core_margin, 2) - $free_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_height [expr {ceil($die_height / 0.42) * 0.42}]
set die_width [expr {ceil($die_height * 4.0 / 3.0 / 0.48) * 0.48}]
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um (%.3f mm2), core margin %.1f um" \
    $cell_area $macro_area $die_width $die_height [expr {$die_width * $die_height / 1e6}] $core_margin]

# An outline fixed at RTL freeze from the area above is kept by later
# netlists, and the floorplan check holds their utilization to the target.
if {[llength [design_setting frozen_outline]]} {
    lassign [design_setting frozen_outline] die_width die_height
    puts [format "frozen outline: die %.2f x %.2f um, utilization %.1f%%" $die_width $die_height \
        [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) - pow($keepout - $core_margin, 2))}]]
}
set max_die_area [die_area_goal]
if {$die_width * $die_height > $max_die_area} {
    error [format "the die of %.0f um2 exceeds the specification's die-area goal of at most %.0f um2" [expr {$die_width * $die_height}] $max_die_area]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set row_height 3.78
set site_width 0.48

# pll keep-out
# Wells and implants of a cell reach past its outline, so no row comes within
# a margin of the keep-out and the placement blockage covers that margin.
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]
set keepout_margin 2.0
odb::dbBlockage_create $block [expr {round(($keepout_x - $keepout_margin) * $dbu)}] [expr {round(($keepout_y - $keepout_margin) * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
set row_limit [expr {round(($keepout_x - $keepout_margin) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round(($keepout_y - $keepout_margin) * $dbu) || [$box xMax] <= $row_limit} continue
    set site [$row getSite]
    set sites [expr {($row_limit - [$box xMin]) / [$site getWidth]}]
    set origin [$row getOrigin]
    set row_name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $row_name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
set tech [ord::get_db_tech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [$tech findLayer $name] [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# macros by row cache
proc macros_of {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $found]
}
lassign $sram_masters wide narrow
set prefetch_row [macros_of $wide *prefetch*]
set code_delay_row [macros_of $wide *code*]
set previous_code_row [macros_of $narrow *]
set delay_row {}
foreach inst [macros_of $wide *] {
    if {$inst ni $prefetch_row && $inst ni $code_delay_row} { lappend delay_row $inst }
}
foreach {name list} [list prefetch $prefetch_row delay $delay_row code_delay $code_delay_row previous_code $previous_code_row] {
    set expected [expr {$name in {prefetch delay} ? 2 : 1}]
    if {[llength $list] != $expected} {
        error "found [llength $list] macros for the $name row, expected $expected"
    }
}

set wide_master [[ord::get_db] findMaster $wide]
set narrow_master [[ord::get_db] findMaster $narrow]
set macro_width [microns [$wide_master getWidth]]
set macro_height [microns [$wide_master getHeight]]
set halo 20.0
set channel 60.0
set mouth 60.0

# north arm: two rows of two, pins facing south, prefetch pair inside
# Where the east arm is wider than the keep-out, the north arm ends a passage
# and both halos west of it rather than at the mouth.
set stack_x [expr {$core_lx + [snap [expr {$core_ux - $macro_height - $core_lx}] $site_width]}]
set arm_width [expr {2 * $macro_width + $channel}]
set passage [design_setting passage]
if {$passage eq ""} {
    set arm_east [expr {$keepout_x - $mouth}]
    set needed_width [expr {$arm_width + $mouth + $keepout + $halo + $core_margin}]
} else {
    set arm_east [expr {$stack_x - 2 * $halo - $passage}]
    set needed_width [expr {$arm_width + 3 * $halo + $passage + $macro_height + 2 * $core_margin}]
    if {$keepout_x - $arm_east < $mouth} {
        error [format "the mouth beside the keep-out is %.2f um, less than %.0f um" [expr {$keepout_x - $arm_east}] $mouth]
    }
}
set arm_west [expr {$arm_east - $arm_width}]
puts [format "north arm: %.2f um of die width needed, %.2f um available" $needed_width $die_width]
if {$arm_west < $core_lx + $halo} {
    error [format "the north arm needs %.2f um of die width and the outline at %.0f%% gives %.2f um" \
        $needed_width [expr {$utilization * 100}] $die_width]
}
set east_x [expr {$core_lx + [snap [expr {$arm_east - $macro_width - $core_lx}] $site_width]}]
set west_x [expr {$core_lx + [snap [expr {$east_x - $channel - $macro_width - $core_lx}] $site_width]}]
set outer_y [expr {$core_ly + [snap [expr {$core_uy - $macro_height - $core_ly}] $row_height]}]
set inner_y [expr {$core_ly + [snap [expr {$outer_y - $channel - $macro_height - $core_ly}] $row_height]}]

foreach inst $delay_row x [list $west_x $east_x] {
    place_macro -macro_name [$inst getName] -location [list $x $outer_y] -orientation R0 -exact
}
foreach inst $prefetch_row x [list $west_x $east_x] {
    place_macro -macro_name [$inst getName] -location [list $x $inner_y] -orientation R0 -exact
}

# east arm: turned so that the pins face west, below the keep-out
set narrow_length [microns [$narrow_master getWidth]]
set top_y [expr {$core_ly + [snap [expr {$keepout_y - $halo - $narrow_length - $core_ly}] $row_height]}]
set lower_y [expr {$core_ly + [snap [expr {$top_y - $channel - $macro_width - $core_ly}] $row_height]}]
place_macro -macro_name [[lindex $previous_code_row 0] getName] -location [list $stack_x $top_y] -orientation R270 -exact
place_macro -macro_name [[lindex $code_delay_row 0] getName] -location [list $stack_x $lower_y] -orientation R270 -exact

# halos, and the channel between the rows of the north arm kept for wires
foreach inst [concat $delay_row $prefetch_row $code_delay_row $previous_code_row] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
        [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]
}
odb::dbBlockage_create $block [expr {round($west_x * $dbu)}] [expr {round(($inner_y + $macro_height) * $dbu)}] \
    [expr {round(($east_x + $macro_width) * $dbu)}] [expr {round($outer_y * $dbu)}]
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 30

# pins by interface
# A released part's pins are placed from its table, since the pin placer
# follows the netlist and moved most pins of a respin.
if {[design_setting frozen_pins] ne ""} {
    source [file join [file dirname [info script]] [design_setting frozen_pins]]
} else {
    set middle [expr {$die_height / 2.0}]
    set west_pins [concat [get_ports s_axis_*] [get_ports {pix_rst_n test_mode scan_en scan_in* scan_out*}]]
    # pix_clk on Metal5, the layer of its trunk, with a pin as wide as the trunk wire
    place_pin -pin_name pix_clk -layer Metal5 -location [list 0.0 $middle] -pin_size {1.0 0.8} -force_to_die_boundary
    set_io_pin_constraint -pin_names $west_pins -region left:*
    set_io_pin_constraint -pin_names [get_ports m_axis_*] -region [format "right:%.2f-%.2f" $core_ly [expr {$keepout_y - $halo}]]
    set_io_pin_constraint -pin_names [get_ports m_axi_*] -region bottom:*
    set_io_pin_constraint -pin_names [get_ports {reg_* cfg_clk cfg_rst_n}] -region [format "top:%.2f-%.2f" $arm_east $keepout_x]
    place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks
}

fail_on_macros
write_db $build/floorplan.odb
