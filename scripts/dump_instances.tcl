read_db $::env(DB_FILE)

set handle [open $::env(DUMP_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $handle "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]"
}
close $handle
