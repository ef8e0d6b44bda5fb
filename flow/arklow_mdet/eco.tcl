# Timing ECO of arklow_mdet on the routed database, one mode a session (ECO_MODE = func or shift)
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
foreach lib {views vt clocks eco} {
    source $flow_dir/lib/$lib.tcl
}
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
set mode $::env(ECO_MODE)
set input [dict get {func route shift eco_func} $mode]
set output [dict get {func eco_func shift eco} $mode]
open_stage $build_dir/$input.odb
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/$mode.sdc
if {$mode eq "shift"} {
    free_scan_enable
}
set_parasitic_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer

# Extracted parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners. It was
# written after the input database, because extraction drops the router's patches.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input.spef
}

puts "$mode before the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -format end > $reports/${output}_hold_before.txt

# Setup by threshold voltage
# Setup is repaired on the global routes. What the routed parasitics still show is
# taken by the SLVT twins of the cells on the failing paths. A twin has the same
# layout, so the routed wires stay as they are.
set scan_flop_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}
set fast_cells {*_ASAP7_75t_SL}
set block [ord::get_db_block]
if {$mode eq "func"} {
    set swapped [swap_failing_paths 6 2000 3]
    puts "eco: $swapped cells swapped to SLVT"
    if {[report_vt_mix] > 0.35} {
        limit_fast_cells 0.35
    }
}

# Late port registers by threshold voltage
# The clock-tree stage balances the port registers. Should routing still leave one
# more than 40 ps after the mean arrival, as the fourth run's tree did (51.5 ps at the
# west edge, against sign-off's 47.05 ps), the clock buffers above it take SLVT twins,
# which keep every wire.
if {$mode eq "func"} {
    report_port_registers core_clk {s_axis_*} {m_axis_*}
    set sped [speed_late_port_clocks core_clk {s_axis_*} {m_axis_*} 40.0 3]
    puts "eco: $sped clock buffers swapped to SLVT for port registers"
}

# Slew by threshold voltage
# A few long nets of the third run came out of routing over the 320 ps slew limit at
# SS. Their LVT drivers take the SLVT twin.
if {$mode eq "func"} {
    set strengthened [swap_slow_drivers 2 $reports/${output}_slew.txt]
    puts "eco: $strengthened drivers swapped to SLVT for slew"
}

# Hold by threshold voltage
# The routed block's last hold misses take the slower twin (SLVT to LVT, LVT to RVT) of
# the cell with the most setup slack on each path, which again keeps every wire. Only
# the func session swaps, because the shift SDC does not see func setup.
if {$mode eq "func"} {
    set slowed [swap_hold_paths 4 500 3 40]
    puts "eco: $slowed cells swapped to a slower twin for hold"
}

# Hold
# Hold buffers need new wires, and the detailed router sweeps the whole block on each
# pass, about 25 minutes at 138,000 instances. Hold is repaired ahead of routing with
# margins, so here it is repaired only when ECO_HOLD is yes.
set hold_repair [expr {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "yes"}]
if {$hold_repair} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    set_repair_cells 0
    repair_timing -hold -hold_margin 3 -max_buffer_percent 5 -max_utilization 72
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $changed] hold cells, [dict size $touched] nets rerouted"
    global_route -end_incremental
    if {[llength $changed]} {
        detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1
    }
} else {
    puts "eco: hold not repaired on the routed block"
}
global_connect

write_stage $output

# Reports
# Swapped twins keep every wire, so the input's parasitics still hold, and only a
# rerouted block is extracted again.
if {$hold_repair} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$output.spef
} else {
    file copy -force $build_dir/$input.spef $build_dir/$output.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$output.spef
}
puts "$mode after the ECO"
report_vt_mix
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/${output}_setup_after.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/${output}_hold_after.txt
