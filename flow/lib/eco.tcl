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

# Hold repair by threshold voltage alone, for a routed block: on each path within margin
# of failing hold, the cell with the most setup slack takes its slower twin (SLVT to LVT,
# LVT to RVT where the flow reads the twin's Liberty, which for RVT is the registers
# alone), which has the same layout, so no wire changes. A register qualifies only
# if its own data inputs keep setup_margin as well. Paths are read in full before any
# slack query, since a query can invalidate the path ends. Returns the number of swaps.
proc swap_hold_paths {rounds path_count margin setup_margin} {
    set db [ord::get_db]
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set paths {}
        foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count $path_count -endpoint_path_count 1] {
            set cells {}
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} continue
                lappend cells [list $cell $pin [get_property $cell ref_name]]
            }
            lappend paths $cells
        }
        if {![llength $paths]} break

        set chosen {}
        foreach cells $paths {
            set best ""
            set best_slack $setup_margin
            foreach entry $cells {
                lassign $entry cell pin master
                set name [get_full_name $cell]
                if {[dict exists $chosen $name]} {
                    set best ""
                    break
                }
                if {[regexp {^(clkbuf|clkload|delaybuf)|_clock_(buffer|delay)} $name] || [string match ICG* $master]} continue
                if {[string match *_ASAP7_75t_SL $master]} {
                    set twin [$db findMaster [regsub {_SL$} $master _L]]
                } elseif {[string match *_ASAP7_75t_L $master]} {
                    set twin [$db findMaster [regsub {_L$} $master _R]]
                } else {
                    continue
                }
                if {$twin eq "NULL" || [get_lib_cells -quiet */[$twin getName]] eq ""} continue
                set slack [get_property $pin slack_max]
                if {[string match SDFH* $master]} {
                    foreach input [get_pins -of_objects $cell] {
                        if {[get_property $input lib_pin_name] ni {D SI}} continue
                        set input_slack [get_property $input slack_max]
                        if {$input_slack < $slack} {
                            set slack $input_slack
                        }
                    }
                }
                if {$slack > $best_slack} {
                    set best [list $name [sta::sta_to_db_inst $cell] $twin]
                    set best_slack $slack
                }
            }
            if {$best ne ""} {
                dict set chosen [lindex $best 0] [lrange $best 1 2]
            }
        }
        if {![dict size $chosen]} break

        dict for {name pair} $chosen {
            lassign $pair inst twin
            $inst swapMaster $twin
        }
        incr swapped [dict size $chosen]
        puts "hold vt swap round $round: [dict size $chosen] cells of [llength $paths] paths"
        report_worst_slack -min
        report_worst_slack -max
    }
    return $swapped
}

# Slew repair by threshold voltage alone, for a routed block: the LVT driver of each net
# with a pin over its slew limit takes its SLVT twin, whose stronger drive keeps the same
# layout. Returns the number of cells swapped.
proc swap_slow_drivers {rounds report} {
    set db [ord::get_db]
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        report_check_types -max_slew -violators > $report
        set drivers {}
        set stream [open $report]
        foreach line [split [read $stream] "\n"] {
            if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
            if {$pin eq ""} {
                error "slew repair: pin $name not found"
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                set cell [get_cells -of_objects $driver]
                set master [get_property $cell ref_name]
                if {![string match *_ASAP7_75t_L $master]} continue
                set twin [$db findMaster [regsub {_L$} $master _SL]]
                if {$twin eq "NULL" || [get_lib_cells -quiet */[$twin getName]] eq ""} continue
                dict set drivers [get_full_name $cell] [list [sta::sta_to_db_inst $cell] $twin]
            }
        }
        close $stream
        if {![dict size $drivers]} break
        dict for {name pair} $drivers {
            lassign $pair inst twin
            $inst swapMaster $twin
        }
        incr swapped [dict size $drivers]
        puts "slew vt swap round $round: [dict size $drivers] drivers"
    }
    report_check_types -max_slew -violators > $report
    return $swapped
}
