# Bad input for the port timing comparison: a copy of a Liberty view with one arc of a port
# moved by a given number of picoseconds, its setup arc or its clock-to-output arc
# Usage: tclsh scripts/make_liberty_bad.tcl GOOD_LIB BAD_LIB PORT DELTA_PS [setup_rising|rising_edge]
lassign $argv good bad port delta type
if {$type eq ""} {
    set type setup_rising
}
array set tables {
    setup_rising {rise_constraint fall_constraint}
    rising_edge  {cell_rise cell_fall}
}
if {![info exists tables($type)]} {
    error "liberty bad input: no arc type $type"
}
set source [open $good]
set text [read $source]
close $source

# The pin's group runs to the next pin group
set start [string first "pin(\"$port\")" $text]
if {$start < 0} {
    error "liberty bad input: no pin $port in $good"
}
set end [string first "pin(" $text [expr {$start + 1}]]
if {$end < 0} {
    set end [string length $text]
}
set arc [string first "timing_type : $type;" $text $start]
if {$arc < 0 || $arc > $end} {
    error "liberty bad input: $port has no $type arc in $good"
}

# Both delay or constraint tables of the arc, rise and fall
foreach table $tables($type) {
    set position [string first "$table\(" $text $arc]
    if {$position < 0 || $position > $end
        || ![regexp -indices -start $position {values\("([^"]*)"\)} $text whole numbers]} {
        error "liberty bad input: no $table table in the $type arc of $port"
    }
    lassign $numbers first last
    if {$first > $end} {
        error "liberty bad input: no $table values in the $type arc of $port"
    }
    set shifted {}
    foreach value [split [string range $text $first $last] ,] {
        lappend shifted [format %.5f [expr {[string trim $value] + $delta}]]
    }
    set text [string replace $text $first $last [join $shifted ,]]
}

file mkdir [file dirname $bad]
set copy [open $bad w]
puts -nonewline $copy $text
close $copy
puts "liberty bad input: $type arc of $port moved by $delta ps in $bad"
