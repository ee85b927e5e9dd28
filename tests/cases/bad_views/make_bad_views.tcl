lassign $argv views_dir bad_dir design
if {$design eq ""} { set design turtledove_hdr }
file mkdir $bad_dir

proc lines_of {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    split $text \n
}
proc write_lines {file lines} {
    set handle [open $file w]
    puts -nonewline $handle [join $lines \n]
    close $handle
}

# m_axis_tvalid moved from the east edge to the west edge
set moved 0
set pin ""
set lines {}
foreach line [lines_of [file join $views_dir $design.lef]] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
    } elseif {$pin eq "m_axis_tvalid" && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> indent lx ly ux uy]} {
        set line [format "%s0 %s %.2f %s ;" $indent $ly [expr {$ux - $lx}] $uy]
        incr moved
    }
    lappend lines $line
}
if {$moved == 0} { error "no shape of m_axis_tvalid in the LEF" }
write_lines [file join $bad_dir $design.lef] $lines

# the slow model without m_axi_bvalid
set start "    pin(\"m_axi_bvalid\") \{"
set dropping 0
set dropped 0
set lines {}
foreach line [lines_of [file join $views_dir ${design}_slow.lib]] {
    if {$line eq $start} {
        set dropping 1
        incr dropped
    }
    if {!$dropping} { lappend lines $line }
    if {$dropping && $line eq "    \}"} { set dropping 0 }
}
if {$dropped != 1} { error "no pin m_axi_bvalid in the slow model" }
write_lines [file join $bad_dir ${design}_slow.lib] $lines
puts "bad views in $bad_dir: m_axis_tvalid on the west edge ($moved shapes), m_axi_bvalid left out of the slow model"
