# Threshold-voltage mix

proc count_cells {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc report_vt_mix {} {
    set cells [count_cells *_ASAP7_75t_*]
    set fast [count_cells *_ASAP7_75t_SL]
    puts [format "vt: %d of %d cells SLVT (%.1f%%)" $fast $cells [expr {100.0 * $fast / $cells}]]
    return [expr {double($fast) / $cells}]
}

# The specification allows at most a share of SLVT cells. Repair takes SLVT wherever
# it helps, so once it is done the SLVT cells with the most setup slack go back to
# their LVT twins until the share is met. Their slack pays for the slower cell.
proc limit_fast_cells {share} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells [count_cells *_ASAP7_75t_*]
    set excess [expr {[count_cells *_ASAP7_75t_SL] - int(floor($share * $cells))}]
    if {$excess <= 0} {
        return 0
    }
    set candidates {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} continue
        set slack Inf
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        lappend candidates [list $inst [regsub {_SL$} $name _L] $slack]
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        if {$swapped >= $excess} break
        lassign $candidate inst twin
        set master [$db findMaster $twin]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr swapped
    }
    puts "vt: $swapped SLVT cells back to LVT"
    return $swapped
}

# Cells that repair may use: the block's dont-use list less the scan flops, which
# exist only after the swap, and SLVT only when fast is set.
proc set_repair_cells {fast} {
    global dont_use_cells scan_flop_cells fast_cells
    unset_dont_use [get_lib_cells */*]
    set_dont_use $dont_use_cells
    unset_dont_use $scan_flop_cells
    if {!$fast} {
        set_dont_use $fast_cells
    }
}
