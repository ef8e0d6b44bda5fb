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

# Slew repair by a buffer, for what the twins leave: on each net that still has a pin
# over its slew limit, a buffer placed at the driver takes every load, so that the
# driver sees a short wire and the buffer drives the long one. The caller places the
# buffers and routes their nets, as it does for hold buffers, so this runs between
# global_route -start_incremental and -end_incremental. Returns the number of buffers.
proc buffer_slow_nets {buffer_cell report} {
    report_check_types -max_slew -violators > $report
    set nets {}
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
        if {$pin eq ""} {
            error "slew buffer: pin $name not found"
        }
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
    }
    close $stream
    set added 0
    dict for {name net} $nets {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            error "slew buffer: net $name has [llength $drivers] drivers"
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {![llength $loads]} {
            error "slew buffer: net $name has no load pin"
        }
        set box [[[sta::sta_to_db_pin [lindex $drivers 0]] getInst] getBBox]
        set x [$box xMax]
        set y [$box yMin]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        # Without a name for the buffer and its net this build's insert_buffer crashes.
        insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_slew -net_name eco_slew_net
        incr added
        puts "slew buffer: $name, driven by [get_full_name [lindex $drivers 0]], [llength $loads] loads"
    }
    return $added
}

# Clock arrival of the registers on port paths against the mean of all registers of
# their clock, as report_port_registers in the clock library prints it. Returns the
# mean and a dictionary of each port register's offset from it, in ps.
proc port_register_offsets {clock inputs outputs} {
    sta::worst_slack_cmd max
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match SDFH* [get_name [[$pin instance] cell]]]} continue
        set arrival [clock_arrival [get_full_name $pin]]
        if {$arrival ne ""} {
            dict set all [get_full_name [$pin instance]] $arrival
        }
    }
    if {![dict size $all]} {
        error "port registers: no register clock arrival for $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
    set offsets {}
    foreach name [port_registers $inputs $outputs] {
        if {[dict exists $all $name]} {
            dict set offsets $name [expr {[dict get $all $name] - $mean}]
        }
    }
    return [list $mean $offsets]
}

# Late port registers by threshold voltage
# A port register clocked more than target ps after the mean gets a faster clock path:
# the nearest LVT buffer above its clock pin takes its SLVT twin, which has the same
# layout, so no wire changes. Each round goes one buffer further up for a register
# whose clock path below is already SLVT. Clock gates, ports and the clock root end
# the search. Returns the number of buffers swapped.
proc speed_late_port_clocks {clock inputs outputs target rounds} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        dict set names [string map {\\ ""} [$inst getName]] $inst
    }
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [port_register_offsets $clock $inputs $outputs] mean offsets
        set chosen {}
        set late 0
        dict for {name offset} $offsets {
            if {$offset <= $target} continue
            incr late
            set net [[[dict get $names [string map {\\ ""} $name]] findITerm CLK] getNet]
            for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT"} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq ""} break
                set master [[$driver getMaster] getName]
                if {![regexp {^BUF} $master]} break
                if {[string match *_ASAP7_75t_L $master]} {
                    set twin [$db findMaster [regsub {_L$} $master _SL]]
                    if {$twin ne "NULL" && [get_lib_cells -quiet */[$twin getName]] ne ""} {
                        dict set chosen [$driver getName] [list $driver $twin]
                        break
                    }
                }
                set net [[$driver findITerm A] getNet]
            }
        }
        puts [format "port clock round %d: %d port registers of %s over %+.1f ps, %d buffers to SLVT" \
            $round $late $clock $target [dict size $chosen]]
        if {![dict size $chosen]} break
        dict for {name pair} $chosen {
            lassign $pair inst twin
            $inst swapMaster $twin
        }
        incr swapped [dict size $chosen]
    }
    return $swapped
}
