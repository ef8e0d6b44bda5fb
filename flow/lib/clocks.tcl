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
    }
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

# Clock arrival of the registers on port paths against the mean of all registers of
# their clock, which sign-off holds to a few percent of the period
proc report_port_registers {clock inputs outputs} {
    sta::worst_slack_cmd max
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match SDFH* [get_name [[$pin instance] cell]]]} continue
        set arrival [clock_arrival [get_full_name $pin]]
        if {$arrival ne ""} {
            dict set all [get_full_name [$pin instance]] $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
    set worst 0.0
    set worst_name ""
    set count 0
    foreach name [port_registers $inputs $outputs] {
        if {![dict exists $all $name]} continue
        incr count
        set offset [expr {[dict get $all $name] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
    }
    puts [format "port registers of %s: %d, mean arrival %.1f ps, furthest %+.1f ps at %s" \
        $clock $count $mean $worst $worst_name]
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
