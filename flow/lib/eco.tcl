# ECO helpers for the routed block

# Setup repair by threshold voltage alone, for a routed block: each LVT cell on a path
# within margin of failing takes its SLVT twin, which has the same layout, so no wire changes.
# Clock-network cells are left alone. Returns the number of cells swapped.
proc swap_failing_paths {rounds path_count margin} {
    set db [ord::get_db]
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count $path_count -endpoint_path_count 1]
        if {![llength $ends]} break
        set masters {}
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} continue
                set name [get_full_name $cell]
                set master [get_property $cell ref_name]
                if {![string match *_ASAP7_75t_L $master]} continue
                if {[regexp {^(clkbuf|clkload|delaybuf)|_clock_(buffer|delay)} $name] || [string match ICG* $master]} continue
                set twin [$db findMaster [regsub {_L$} $master _SL]]
                if {$twin ne "NULL"} {
                    dict set masters $name [list [sta::sta_to_db_inst $cell] $twin]
                }
            }
        }
        if {![dict size $masters]} break
        dict for {name pair} $masters {
            lassign $pair inst twin
            $inst swapMaster $twin
        }
        incr swapped [dict size $masters]
        puts "vt swap round $round: [dict size $masters] cells"
        report_worst_slack -max
    }
    return $swapped
}
