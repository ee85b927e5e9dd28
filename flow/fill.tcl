source [file join [file dirname [info script]] design.tcl]
set ::clock_tree_built 1
load_stage global_route

# plain fill only, because the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

check_placement -verbose
fail_on_supply

write_db $build/fill.odb
