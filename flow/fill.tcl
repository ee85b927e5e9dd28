source [file join [file dirname [info script]] design.tcl]
set ::clock_tree_built 1
load_stage global_route

# Decaps go in before detailed routing, which then keeps Metal1 clear of them.
set decaps [place_decaps]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
puts "fill: $decaps decaps"

check_placement -verbose
fail_on_supply

write_db $build/fill.odb
