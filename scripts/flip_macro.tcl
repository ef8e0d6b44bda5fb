# Copy of a placed database with one register file flipped to MX and the top row of the
# core removed, for check-bad
set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/geometry.tcl

read_db $::env(GOOD_ODB)
set inst [lindex [block_macros u_hmem0] 0]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM
puts "[$inst getName] is now [$inst getOrient]"
set top_y ""
foreach row [[ord::get_db_block] getRows] {
    set y [[$row getBBox] yMin]
    if {$top_y eq "" || $y > $top_y} {
        set top_y $y
    }
}
set removed 0
foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $top_y} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "top row of the core removed ($removed pieces)"
write_db $::env(BAD_ODB)
