source [file join [file dirname [info script]] design.tcl]
set ::clock_tree_built 1

# routed start database
set start $::env(START_DB)
read_db $start
read_sdc $::env(SDC_FILE)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# router options of the layout tool, which its hooks may set
set eco_route_options {}
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set spare_cells {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv sg13g2_inv_1
    mux2 sg13g2_mux2_1
    a21o sg13g2_a21o_1
    buf2 sg13g2_buf_2
    buf8 sg13g2_buf_8
    flop sg13g2_sdfrbpq_1
}
set clusters {lane0_code lane0_blend lane1_code lane1_blend reg_file reader writer output row_cache frame}
set tie_cells {0 sg13g2_tielo 1 sg13g2_tiehi}
set tie_nets {0 low 1 high}
set fanout_limit 8

proc change_error {where message} {
    error "metal_eco: $::env(ECO_FILE):$where: $message"
}

proc find_inst {where name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { change_error $where "no cell $name" }
    return $inst
}

proc find_iterm {where inst_name pin} {
    set inst [find_inst $where $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        change_error $where "cell $inst_name ([[$inst getMaster] getName]) has no signal pin $pin"
    }
    return $iterm
}

proc find_net {where name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { change_error $where "no net $name" }
    return $net
}

proc drivers_and_loads {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    return [list $drivers $loads]
}

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# as the timer names a pin, without the escapes of the database
proc pin_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# change file
# Every line is read and checked against the start database before the first
# edit, so a wrong name stops the stage with the database untouched.
set changes {}
set declared_spares {}
set new_nets {}
set counts {spare 2 net 1 disconnect 2 connect 3 tie 3 clock 3}
set handle [open $::env(ECO_FILE)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} continue
    set where $number
    set verb [lindex $words 0]
    set arguments [lrange $words 1 end]
    if {![dict exists $counts $verb]} {
        change_error $where "unknown change '$verb'"
    }
    if {[llength $arguments] != [dict get $counts $verb]} {
        change_error $where "'$verb' takes [dict get $counts $verb] words"
    }
    switch $verb {
        spare {
            lassign $arguments name kind
            if {![dict exists $spare_cells $kind]} {
                change_error $where "no spare kind $kind"
            }
            set inst [find_inst $where $name]
            set pattern "^spare_([join $clusters |])_([join [dict keys $spare_cells] |])_\[0-9\]+\$"
            if {![regexp $pattern $name -> cluster name_kind]} {
                change_error $where "$name is not a spare cell"
            }
            if {$name_kind ne $kind} {
                change_error $where "$name is a spare $name_kind, not a $kind"
            }
            set master [[$inst getMaster] getName]
            if {$master ne [dict get $spare_cells $kind]} {
                change_error $where "$name is a $master, not the $kind cell [dict get $spare_cells $kind]"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [lindex [drivers_and_loads $net] 1] > 0} {
                    change_error $where "spare $name already drives [$net getName]"
                }
            }
            dict set declared_spares $name $kind
        }
        net {
            set name [lindex $arguments 0]
            if {[$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
                change_error $where "net $name exists already"
            }
            dict set new_nets $name $where
        }
        disconnect - connect - tie - clock {
            lassign $arguments inst_name pin value
            find_iterm $where $inst_name $pin
            if {[string match spare_* $inst_name] && ![dict exists $declared_spares $inst_name]} {
                change_error $where "spare $inst_name is edited before its 'spare' line"
            }
            if {$verb eq "connect" && ![dict exists $new_nets $value]} {
                find_net $where $value
            }
            if {$verb eq "tie" && $value ni {0 1}} {
                change_error $where "a pin is tied to 0 or 1, not $value"
            }
            if {$verb eq "clock" && [llength [get_clocks -quiet $value]] == 0} {
                change_error $where "no clock $value"
            }
        }
    }
    lappend changes [list $where $verb {*}$arguments]
}
close $handle
if {[llength $changes] == 0} {
    error "metal_eco: $::env(ECO_FILE) holds no change"
}

# leaf nets of each clock tree that no clock gate drives, and that clock
# no SRAM
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set cell [lindex [get_lib_cells [[$driver getMaster] getName]] 0]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { return "" }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { return "" }
    }
    return ""
}

proc clock_leaf {where inst clock} {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set best ""
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![dict exists $::register_clock_pins [pin_name $iterm]] || [[[$iterm getInst] getMaster] isBlock]} {
                set leaf 0
                break
            }
            lappend loads [$iterm getInst]
        }
        if {!$leaf || [llength $loads] == 0 || [llength $loads] >= $::fanout_limit} continue
        if {[clock_root $net] ne $port} continue
        foreach load $loads {
            set gap [distance $inst $load]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
        }
    }
    if {$best eq ""} { change_error $where "no leaf net of $clock with fewer than $::fanout_limit loads" }
    return [lindex $best 1]
}

# A spare tie cell whose output has no net yet gets one, named as the others.
proc tie_net {where inst value} {
    set master [dict get $::tie_cells $value]
    set best ""
    foreach tie [$::block getInsts] {
        if {[[$tie getMaster] getName] ne $master} continue
        if {![regexp {^spare_(.+)_tie(lo|hi)_([0-9]+)$} [$tie getName] -> cluster - index]} continue
        set output ""
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        set net [$output getNet]
        if {$net ne "NULL" && [lindex [drivers_and_loads $net] 1] >= $::fanout_limit} continue
        set gap [distance $inst $tie]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $output spare_${cluster}_[dict get $::tie_nets $value]_$index]
        }
    }
    if {$best eq ""} { change_error $where "no spare tie cell at $value with fewer than $::fanout_limit loads" }
    lassign $best gap output name
    set net [$output getNet]
    if {$net eq "NULL"} {
        if {[$::block findNet $name] ne "NULL"} { change_error $where "net $name exists without its tie cell" }
        set net [odb::dbNet_create $::block $name]
        lift_dont_touch inst [$output getInst]
        $output connect $net
        dict set ::touched_cells [[$output getInst] getName] $master
        puts "metal_eco: [pin_name $output] on new net $name"
    }
    return $net
}

# slack through the nets that the change file names, at the start
set named_nets {}
foreach change $changes {
    lassign $change where verb inst_name pin value
    if {$verb in {disconnect connect}} {
        set net [[[$block findInst $inst_name] findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set named_nets [$net getName] 1 }
    }
    if {$verb eq "connect" && ![dict exists $new_nets $value]} {
        dict set named_nets $value 1
    }
}

proc report_net_slack {stage nets} {
    foreach name $nets {
        if {[llength [get_nets -quiet $name]] == 0} continue
        set figures {}
        foreach {scene side} {slow max fast min} {
            with_output_to_variable text {
                report_checks -through [get_nets $name] -scenes $scene -path_delay $side -format end -digits 3
            }
            if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
                lappend figures $slack
            } else {
                lappend figures "-"
            }
        }
        puts [format "%s slack through %s: setup %s at slow, hold %s at fast" $stage $name {*}$figures]
    }
}

set start_folder [file dirname $start]
if {[file exists $start_folder/final_slow.spef] && [file exists $start_folder/final_fast.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $start_folder/final_$corner.spef
    }
    report_net_slack start [dict keys $named_nets]
}

# edits
# The spares and their tie nets carry dont_touch against the repairs of the
# main flow. The mark is lifted for each edit and set again afterwards.
set held {}
proc lift_dont_touch {kind object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        dict set ::held [list $kind [$object getName]] 1
    }
}

global_route -start_incremental

set touched_cells {}
set touched_nets {}
dict for {name where} $new_nets {
    odb::dbNet_create $block $name
}
foreach change $changes {
    lassign $change where verb inst_name pin value
    if {$verb in {spare net}} continue
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    lift_dont_touch inst $inst
    lift_dont_touch net $old
    if {$verb eq "disconnect"} {
        if {$old eq "NULL"} { change_error $where "$inst_name/$pin is not connected" }
        $iterm disconnect
        dict set touched_nets [$old getName] 1
        puts "metal_eco: $inst_name/$pin off [$old getName]"
    } else {
        if {$old ne "NULL"} { change_error $where "$inst_name/$pin is still on [$old getName]" }
        switch $verb {
            connect { set net [$block findNet $value] }
            tie { set net [tie_net $where $inst $value] }
            clock { set net [clock_leaf $where $inst $value] }
        }
        lift_dont_touch net $net
        $iterm connect $net
        dict set touched_nets [$net getName] 1
        puts "metal_eco: $inst_name/$pin on [$net getName]"
    }
    dict set touched_cells $inst_name [[$inst getMaster] getName]
}

# Every touched net keeps exactly one driver, or none and no load either.
# A net left without any pin is removed.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    lassign [drivers_and_loads $net] drivers loads
    if {$drivers + $loads == 0} {
        puts "metal_eco: net $name has no pin left and is removed"
        odb::dbNet_destroy $net
        dict unset touched_nets $name
        continue
    }
    if {$drivers > 1} { error "metal_eco: net $name has $drivers drivers" }
    if {$drivers == 0 && $loads > 0} { error "metal_eco: net $name has $loads loads and no driver" }
}
foreach held_object [dict keys $held] {
    lassign $held_object kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object ne "NULL"} {
        $object setDoNotTouch 1
    }
}
foreach name [dict keys $touched_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "metal_eco: input [pin_name $iterm] is left open"
        }
    }
}

foreach name [dict keys $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

puts "metal_eco: [dict size $touched_cells] cells touched"
dict for {name master} $touched_cells {
    puts "  $name $master"
}
puts "metal_eco: [dict size $touched_nets] nets touched"
foreach name [lsort [dict keys $touched_nets]] {
    lassign [drivers_and_loads [$block findNet $name]] drivers loads
    puts "  $name $loads loads"
}

# The router would move wires of other nets to make way, so every other
# signal net is held by its wire type during the route and given its own type
# back afterwards. Antennas must be cured with metal alone, because a diode or
# repeater would change the base layers, and the hooks ask the router for that.
global_route -end_incremental
set wire_types {}
foreach net [$block getNets] {
    if {[dict exists $touched_nets [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    lappend wire_types $net [$net getWireType]
    $net setWireType FIXED
}
puts "metal_eco: [expr {[llength $wire_types] / 2}] other nets held"
detailed_route {*}$eco_route_options -output_drc $build/metal_eco_drc.rpt -verbose 1
foreach {net type} $wire_types {
    $net setWireType $type
}
check_antennas -report_file $build/metal_eco_antennas.rpt
if {[info commands count_wiring_faults] ne ""} {
    puts "wiring faults: [count_wiring_faults]"
}

# database, layout and netlists
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# parasitics at max rc for the slow corner and min rc for the fast one
extract_corners final
write_sdc $build/final.sdc

# timing of the touched nets and of the whole layout
report_net_slack final [lsort [dict keys $touched_nets]]
report_scenes final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
