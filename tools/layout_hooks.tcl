# Settings of the layout tool that OpenROAD's commands lack. The flow sources
# this file when LAYOUT_HOOKS names it and runs without it elsewhere.

# clock tree: slew aim at the register pins, and no tree delayed to spare
# hold cells at the crossings, which have no hold check
set cts_tool_options {-max_slew 0.2 -no_tree_balance}

proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

proc count_wiring_faults {} {
    check_wiring
}

# metal-only ECO route: antennas are cured in metal, never with a new diode
set eco_route_options {-bridge_antennas}
