# Port-register spread by corner, hold buffers and hold-violating endpoints of one database
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/arklow_mdet/setup.tcl
foreach lib {views geometry clocks} {
    source $flow_dir/lib/$lib.tcl
}
# TREE_CORNER = TT reads the typical cell views alone, which the flow never loads: the
# typical files are taken by name, and the register files have a typical view alone,
# which is already in the list. Otherwise SS and FF are read, as in the flow.
set tree_corners {slow fast}
if {[info exists ::env(TREE_CORNER)] && $::env(TREE_CORNER) ne ""} {
    if {$::env(TREE_CORNER) ne "TT"} {
        error "tree figures: TREE_CORNER must be TT or empty, not $::env(TREE_CORNER)"
    }
    set tree_corners {typical}
    source $platform_dir/liberty_suppressions.tcl
    define_corners typical
    foreach lib $libs(SS) {
        set typical [string map {_SS_ _TT_} $lib]
        if {![file exists $typical]} {
            error "tree figures: no typical view $typical"
        }
        read_liberty -corner typical $typical
    }
    read_db $::env(TREE_ODB)
    set_thread_count $::env(THREADS)
    set_dont_use $dont_use_cells
} else {
    open_stage $::env(TREE_ODB)
}
set_parasitic_model

set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/func.sdc
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    foreach corner $tree_corners {
        read_spef -corner $corner $::env(TREE_SPEF)
    }
    puts "parasitics: $::env(TREE_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

puts "database: $::env(TREE_ODB)"
report_port_registers core_clk $::core_port_inputs $::core_port_outputs

# Spread of the port registers about the mean at each corner: those that func times
# (the scan inputs' first flops left out) and those of both modes
proc report_port_spread {clock inputs outputs label} {
    set latencies [register_latencies $clock]
    set names [port_registers $inputs $outputs]
    dict for {corner mean} [dict get $latencies mean] {
        set offsets {}
        foreach name $names {
            if {[dict exists $latencies $name $corner]} {
                lappend offsets [expr {[dict get $latencies $name $corner] - $mean}]
            }
        }
        if {![llength $offsets]} {
            error "tree figures: no port register of $clock has a latency at $corner"
        }
        set offsets [lsort -real $offsets]
        puts [format "port spread of %s, %s, at %s: %d registers from %+.1f to %+.1f ps of the mean %.1f ps" \
            $clock $label $corner [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $mean]
    }
}
set func_inputs [lsearch -all -inline -not -glob $::core_port_inputs scan_in*]
report_port_spread core_clk $func_inputs $::core_port_outputs func
report_port_spread core_clk $::core_port_inputs $::core_port_outputs "func and shift"
report_hold_buffers
# Hold buffers by what they feed
# A buffer is counted by the pins that its chain of hold buffers ends on: scan inputs,
# flop data inputs, register-file inputs, output ports, or other cells.
proc hold_sink_classes {inst seen_name} {
    upvar $seen_name seen
    set name [$inst getName]
    if {[dict exists $seen $name]} {
        return [dict get $seen $name]
    }
    dict set seen $name {}
    set classes {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set sink_inst [$sink getInst]
            set pin [[$sink getMTerm] getName]
            if {[string match hold* [$sink_inst getName]]} {
                set found [hold_sink_classes $sink_inst seen]
            } elseif {[[$sink_inst getMaster] isBlock]} {
                set found {register-file}
            } elseif {$pin eq "SI"} {
                set found {scan}
            } elseif {$pin eq "D"} {
                set found {data}
            } else {
                set found {other}
            }
            set classes [lsort -unique [concat $classes $found]]
        }
        if {[llength [$net getBTerms]] > 0} {
            set classes [lsort -unique [concat $classes {port}]]
        }
    }
    dict set seen $name $classes
    return $classes
}

set seen {}
set by_class {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set classes [hold_sink_classes $inst seen]
    set key [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    dict incr by_class $key
}
foreach key {scan data register-file port other mixed} {
    puts [format "hold buffers ending on %s: %d" $key [expr {[dict exists $by_class $key] ? [dict get $by_class $key] : 0}]]
}

puts "hold-violating endpoints: [sta::endpoint_violation_count min]"
puts "setup-violating endpoints: [sta::endpoint_violation_count max]"
report_worst_slack -min
report_worst_slack -max
