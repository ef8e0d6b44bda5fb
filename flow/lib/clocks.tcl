# Clock tree helpers

# Clock pins of the register files, as {iterm net} pairs, taken off their nets
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            $iterm disconnect
            lappend detached [list $iterm $net]
        }
    }
    return $detached
}

# The net that a tree net grew from: back through buffers to a port or a clock gate
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Leaf nets of the trees: driven by a buffer and feeding flop clock pins, grouped by root
proc leaf_nets {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks} {
            dict lappend leaves [[tree_root $net] getName] [list $net $inst]
        }
    }
    return $leaves
}

# Each register file gets a clock buffer of its own beside its clock pins, fed from
# the nearest leaf net of its own clock, so that it is clocked a buffer after the
# registers around it rather than ahead of them on a tree of its own. Hung on the
# leaf net itself, its two pins tripled that leaf's load and made every register on
# it 80 ps late. Fed from the leaf's parent net, the buffers lengthened that net's
# wire, which slowed every leaf below it by as much.
proc attach_macro_clocks {detached master} {
    set block [ord::get_db_block]
    set leaves [leaf_nets]
    set by_inst {}
    foreach pair $detached {
        lassign $pair iterm root
        dict lappend by_inst [[$iterm getInst] getName] $pair
    }
    set buffers {}
    dict for {name pairs} $by_inst {
        set root [lindex $pairs 0 1]
        set root_name [$root getName]
        if {![dict exists $leaves $root_name]} {
            foreach pair $pairs {
                [lindex $pair 0] connect $root
            }
            puts "clock: $name stays on $root_name, which has no tree"
            continue
        }
        set px 0
        set py 0
        foreach pair $pairs {
            set box [[lindex $pair 0] getBBox]
            incr px [expr {([$box xMin] + [$box xMax]) / 2}]
            incr py [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set px [expr {$px / [llength $pairs]}]
        set py [expr {$py / [llength $pairs]}]
        set best ""
        set best_distance Inf
        foreach leaf [dict get $leaves $root_name] {
            lassign $leaf net buffer
            lassign [inst_centre $buffer] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set parent $best
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clock_buffer]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        foreach pair $pairs {
            [lindex $pair 0] connect $net
        }
        puts [format "clock: %s on its own buffer from %s, %.1f um from the leaf buffer" \
            $name [$parent getName] [microns $best_distance]]
        lappend buffers [$buffer getName]
    }
    return $buffers
}

# Latest rising clock arrival at a pin over all corners, in ps
proc clock_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    return [expr {$latest eq "" ? "" : [sta::time_sta_ui $latest]}]
}

# Mean latest arrival at the flop clock pins on a net and on the tree grown from it
proc mean_flop_arrival {root} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [[tree_root $net] getName] ne $root} continue
        set arrival [clock_arrival [$inst getName]/CLK]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Buffers in series ahead of a clock pin
proc delay_clock_pin {iterm count master} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    $iterm disconnect
    set box [$inst getBBox]
    for {set i 0} {$i < $count} {incr i} {
        set index 0
        while {[$block findInst "[$inst getName]_clock_delay$index"] ne "NULL"} {
            incr index
        }
        set name "[$inst getName]_clock_delay$index"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set next [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net $next
    }
    $iterm connect $net
}

# The tree builder gives the clock gates a short tree of their own, so their registers
# are clocked well ahead of the free-running ones. Each gate's clock pin gets buffers
# in series until its registers' mean arrival meets that of the free-running registers.
proc balance_clock_gates {root master rounds} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set stage_delay 25.0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        # Arrivals are read from the timing graph, so it is brought up to date first.
        sta::worst_slack_cmd max
        set target [mean_flop_arrival $root]
        set added 0
        foreach gate $gates {
            set gated [[$gate findITerm GCLK] getNet]
            set mean [mean_flop_arrival [$gated getName]]
            if {$mean eq ""} continue
            set short [expr {$target - $mean}]
            set count [expr {int(floor($short / $stage_delay + 0.25))}]
            puts [format "clock: %s registers at %.1f ps, free-running at %.1f ps, %d buffers added" \
                [$gate getName] $mean $target [expr {max($count, 0)}]]
            if {$count > 0} {
                delay_clock_pin [$gate findITerm CLK] $count $master
                incr added $count
            }
        }
        if {!$added} {
            break
        }
    }
}

# Port registers of each clock, as sign-off counts them in func and shift together
# Every register behind a port that a mode times against the clock counts, whatever
# port it serves: the data ports', the last flop of each scan chain, which drives its
# scan_out port in both modes, and the first, which takes its scan_in port in shift.
# The flow's sessions time scan_in to the first flop in func too (a max delay), so
# these lists find the same registers in either mode.
set ::core_port_inputs {s_axis_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set ::core_port_outputs {m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set ::ring_port_inputs {ring_in_* scan_in[8]}
set ::ring_port_outputs {ring_out_* scan_out[8]}

# Registers on port paths, by instance name
proc port_registers {inputs outputs} {
    set names {}
    foreach path_end [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
        lappend names [get_full_name [[get_property $path_end endpoint] instance]]
    }
    foreach path_end [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 1] {
        lappend names [get_full_name [[get_property $path_end startpoint] instance]]
    }
    return [lsort -unique $names]
}

# Clock latency of the registers on port paths against the mean of all registers of
# their clock at each corner, which sign-off holds to 5% of the period
proc report_port_registers {clock inputs outputs} {
    set latencies [register_latencies $clock]
    set names [port_registers $inputs $outputs]
    dict for {corner mean} [dict get $latencies mean] {
        set worst 0.0
        set worst_name ""
        set count 0
        foreach name $names {
            if {![dict exists $latencies $name $corner]} continue
            incr count
            set offset [expr {[dict get $latencies $name $corner] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name $name
            }
        }
        puts [format "port registers of %s at %s: %d, mean arrival %.1f ps, furthest %+.1f ps at %s" \
            $clock $corner $count $mean $worst $worst_name]
    }
}

# Hold margins for routing
# In the first routed run, hold at the register files' inputs came out 23 ps worse than
# the global-route estimate and 37 ps worse than the clock-tree estimate, and hold from
# the scan inputs to the first flop of each chain 39 ps worse. Repair ahead of routing
# therefore aims 30 ps higher at the register files' clock pins and 45 ps higher at the
# scan inputs in shift. These margins live in the flow's session only, never in the SDC.
proc add_hold_margins {mode} {
    set_clock_uncertainty -hold 38 [get_pins {*.u_ram/rclk *.u_ram/wclk}]
    if {$mode eq "shift"} {
        set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
        set_input_delay {*}[at_mean_arrival core_clk] -min -45 $core_scan_in
        set_input_delay {*}[at_mean_arrival ring_clk] -min -45 [get_ports {scan_in[8]}]
    }
}

proc remove_hold_margins {} {
    unset_clock_uncertainty -hold [get_pins {*.u_ram/rclk *.u_ram/wclk}]
}

# Scan enable in the flow's shift sessions
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with the SDC's
# case analysis every register behind a clock gate went untimed in shift, among them
# the first flop of six chains, and got no hold repair. The flow frees scan_en and
# leaves its own paths untimed, as sign-off does with scan_en held at 1.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# Clock latency of each register of a clock, by corner, in ps, with the mean of each
# corner under the key "mean". Sign-off's own measure is read, so that the flow and the
# clocks check agree on what a register's arrival is.
proc register_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set found {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict set found [get_full_name [$pin instance]] $corner [sta::time_sta_ui $time]
        }
    }
    dict for {corner time} $means {
        dict set found mean $corner [sta::time_sta_ui $time]
    }
    return $found
}

# Database instances by their name in the timing graph, which drops the escapes
proc instances_by_sta_name {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [string map {\\ ""} [$inst getName]] $inst
    }
    return $found
}

# Rising clock latency at a pin at one corner, midway between early and late, in ps
proc pin_latency {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc new_clock_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Slowest corner of a latency dict, and the mean there
proc slow_corner {latencies} {
    set corner ""
    dict for {name time} [dict get $latencies mean] {
        if {$corner eq "" || $time > [dict get $latencies mean $corner]} {
            set corner $name
        }
    }
    return $corner
}

# Tree nets that can feed a leaf, by root, as {net x y arrival}, and the delay of one
# tree stage against its wire length as a straight line {intercept slope}
proc tree_feeds {corner} {
    set block [ord::get_db_block]
    set feeds {}
    set stages {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set arrival [pin_latency [string map {\\ ""} [$inst getName]]/Y $corner]
        if {$arrival eq ""} continue
        lassign [inst_centre $inst] x y
        dict lappend feeds [[tree_root $net] getName] [list $net $x $y $arrival]
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set before [pin_latency [string map {\\ ""} [[$driver getInst] getName]]/Y $corner]
        lassign [inst_centre [$driver getInst]] x0 y0
        set distance [microns [expr {abs($x - $x0) + abs($y - $y0)}]]
        if {$before ne "" && $distance > 5} {
            lappend stages [list $distance [expr {$arrival - $before}]]
        }
    }
    set n [llength $stages]
    set sx 0.0
    set sy 0.0
    set sxx 0.0
    set sxy 0.0
    foreach stage $stages {
        lassign $stage d t
        set sx [expr {$sx + $d}]
        set sy [expr {$sy + $t}]
        set sxx [expr {$sxx + $d * $d}]
        set sxy [expr {$sxy + $d * $t}]
    }
    set slope [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
    set intercept [expr {($sy - $slope * $sx) / $n}]
    puts [format "clock: a tree stage takes %.1f ps + %.2f ps/um (%d stages)" $intercept $slope $n]
    return [list $feeds [list $intercept $slope]]
}

# Feeds for a leaf at (x, y), earliest estimate first, each as {estimate net x y}. A
# feed is a chain of buffers at most 40 um apart, then the leaf itself.
proc leaf_feeds {feeds fit root x y} {
    lassign $fit intercept slope
    set found {}
    foreach entry [dict get $feeds $root] {
        lassign $entry net fx fy arrival
        set distance [microns [expr {abs($fx - $x) + abs($fy - $y)}]]
        set count [expr {max(1, int(ceil($distance / 40.0)))}]
        set estimate [expr {$arrival + $count * $intercept + $slope * $distance + $intercept}]
        lappend found [list $estimate $net $fx $fy]
    }
    return [lsort -real -index 0 $found]
}

# Buffers from a tree net to a leaf buffer, at most 40 um apart, first along x
proc feed_leaf {leaf feed master} {
    lassign $feed estimate net x0 y0
    lassign [inst_centre $leaf] x1 y1
    set step [expr {40.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    set chain {}
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$length * $i / $count}]
        set dx [expr {min($along, abs($x1 - $x0))}]
        set dy [expr {$along - $dx}]
        set x [expr {$x0 + ($x1 >= $x0 ? $dx : -$dx)}]
        set y [expr {$y0 + ($y1 >= $y0 ? $dy : -$dy)}]
        set buffer [new_clock_buffer $master [$leaf getName]_feed$i $x $y]
        [$buffer findITerm A] connect $net
        set net [[$buffer findITerm Y] getNet]
        lappend chain $buffer
    }
    set iterm [$leaf findITerm A]
    $iterm disconnect
    $iterm connect $net
    return $chain
}

proc remove_clock_buffer {buffer} {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Port registers on groups of their own
# Each edge's port registers are taken off the tree in groups of at most group_size
# nearby registers. A group gets a buffer of its own beside it, fed by a chain of
# buffers from the tree net whose arrival, with the chain's estimated delay, comes
# nearest the mean. The leaf balance below then trims it like any other leaf.
proc group_port_registers {clock inputs outputs master group_size} {
    set block [ord::get_db_block]
    set by_name [instances_by_sta_name]
    set latencies [register_latencies $clock]
    set corner [slow_corner $latencies]
    set mean [dict get $latencies mean $corner]
    lassign [tree_feeds $corner] feeds fit

    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set cell [expr {int(20.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set groups {}
    foreach name [port_registers $inputs $outputs] {
        if {![dict exists $by_name $name]} continue
        set inst [dict get $by_name $name]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm CLK]
        set root [[tree_root [$iterm getNet]] getName]
        lassign [inst_centre $inst] x y
        set side [expr {$x < $middle ? "west" : "east"}]
        dict lappend groups [list $root $side [expr {$x / $cell}] [expr {$y / $cell}]] [list $iterm $x $y]
    }

    set index 0
    set leaves {}
    dict for {key members} $groups {
        lassign $key root side
        set members [lsort -integer -index 2 $members]
        for {set i 0} {$i < [llength $members]} {incr i $group_size} {
            set group [lrange $members $i [expr {$i + $group_size - 1}]]
            set cx 0
            set cy 0
            foreach member $group {
                incr cx [lindex $member 1]
                incr cy [lindex $member 2]
            }
            set cx [expr {$cx / [llength $group]}]
            set cy [expr {$cy / [llength $group]}]
            set leaf [new_clock_buffer $master port_clock_$index $cx $cy]
            foreach member $group {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect [[$leaf findITerm Y] getNet]
            }
            set best ""
            foreach feed [leaf_feeds $feeds $fit $root $cx $cy] {
                if {$best eq "" || [lindex $feed 0] <= $mean} {
                    set best $feed
                }
            }
            feed_leaf $leaf $best $master
            puts [format "clock: %s port group %d, %d registers, fed from %s" $side $index [llength $group] [[lindex $best 1] getName]]
            lappend leaves [$leaf getName]
            incr index
        }
    }
    return $leaves
}

# Group balance
# The port groups and the register files' own buffers are trimmed toward the registers'
# mean latency in measured rounds. A group more than tolerance early gets buffers in
# series ahead of its buffer. A late one gets a chain from an earlier tree net, whose
# estimated delay is corrected by what the chains of the round before measured.
proc balance_groups {clock master names tolerance rounds} {
    set block [ord::get_db_block]
    set series_delay 22.0
    set bias 0.0
    set fixed {}
    set estimates {}
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set latencies [register_latencies $clock]
        set corner [slow_corner $latencies]
        set mean [dict get $latencies mean $corner]
        lassign [tree_feeds $corner] feeds fit

        # Leaves and their sinks' mean latency
        set leaves {}
        foreach name $names {
            set inst [$block findInst $name]
            set net [[$inst findITerm Y] getNet]
            set sum 0.0
            set sinks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set sink [$iterm getInst]
                set name [string map {\\ ""} [$sink getName]]
                set pin [[$iterm getMTerm] getName]
                if {[[$sink getMaster] isBlock]} {
                    if {![string match *clk $pin]} continue
                    set time [pin_latency $name/$pin $corner]
                } elseif {$pin eq "CLK" && [dict exists $latencies $name $corner]} {
                    set time [dict get $latencies $name $corner]
                } else {
                    continue
                }
                if {$time eq ""} continue
                set sum [expr {$sum + $time}]
                incr sinks
            }
            if {$sinks} {
                dict set leaves [$inst getName] [expr {$sum / $sinks - $mean}]
            }
        }

        # Chains of the round before against their estimate
        set errors {}
        dict for {name estimate} $estimates {
            if {[dict exists $leaves $name]} {
                lappend errors [expr {[dict get $leaves $name] + $mean - $estimate}]
            }
        }
        if {[llength $errors]} {
            set bias [lindex [lsort -real $errors] [expr {[llength $errors] / 2}]]
        }
        set estimates {}

        set early 0
        set late 0
        set moved 0
        dict for {name offset} $leaves {
            if {abs($offset) <= $tolerance} continue
            set leaf [$block findInst $name]
            if {$offset < 0} {
                incr early
                set count [expr {int(round(-$offset / $series_delay))}]
                if {$count == 0} continue
                delay_clock_pin [$leaf findITerm A] $count $master
                dict set fixed $name 1
                incr moved
                continue
            }
            incr late
            if {[dict exists $fixed $name]} continue
            set root [[tree_root [[$leaf findITerm Y] getNet]] getName]
            lassign [inst_centre $leaf] x y
            set best ""
            foreach feed [leaf_feeds $feeds $fit $root $x $y] {
                if {[lindex $feed 1] in [list [[$leaf findITerm A] getNet] [[$leaf findITerm Y] getNet]]} continue
                if {$best eq "" || [lindex $feed 0] + $bias <= $mean} {
                    set best $feed
                }
            }
            if {$best eq ""} continue
            for {set i 0} {[set buffer [$block findInst ${name}_feed$i]] ne "NULL"} {incr i} {
                remove_clock_buffer $buffer
            }
            feed_leaf $leaf $best $master
            dict set estimates $name [lindex $best 0]
            incr moved
        }
        set offsets [lsort -real [dict values $leaves]]
        puts [format "clock groups round %d: %d groups from %+.1f to %+.1f ps of the mean %.1f ps at %s, %d early, %d late, %d changed, chain estimate bias %+.1f ps" \
            $round [dict size $leaves] [lindex $offsets 0] [lindex $offsets end] $mean $corner $early $late $moved $bias]
        if {!$moved} {
            break
        }
    }
}

# Hold buffers from timing repair, by count and area
proc report_hold_buffers {} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "hold buffers: %d, %.1f um2" $count $area]
}
