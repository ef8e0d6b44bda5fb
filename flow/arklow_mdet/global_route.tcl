# Global routing of arklow_mdet on M2 to M7, with timing repair on the global routes
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
foreach lib {views geometry clocks vt} {
    source $flow_dir/lib/$lib.tcl
}
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
set func_sdc [file dirname $flow_dir]/constraints/func.sdc
open_stage $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_parasitic_model

# Layers
# M8 and M9 carry only the supply straps. Clock nets stay on M4 and above, as in the
# kit's own flow. M2 holds most of the pin access, and at a flat 0.25 it was half full
# and most of the detailed router's work, so it and M3 give some demand to the upper layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# Global route
# A route with overflow stops here, because the detailed router would spend hours on it.
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing

puts "global route before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair on the global routes
# The first routed run came out within 5 ps of the global-route setup estimate, so setup
# and slew are repaired here rather than on the routed block. Hold keeps the margins of
# the clock-tree stage. Only new and resized cells move in legalization.
set scan_flop_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}
set fast_cells {*_ASAP7_75t_SL}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 72
set_repair_cells 1
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 72
if {[limit_fast_cells 0.35]} {
    set_repair_cells 0
    repair_timing -setup -setup_margin 10 -skip_vt_swap -max_utilization 72
}
set_repair_cells 0
add_hold_margins func
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -max_utilization 72
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr changed
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_route -end_incremental
puts "global route: $changed cells new or resized"
global_connect
write_stage global_route

# Timing on the global routes, against the SDC alone
remove_hold_margins
read_sdc $func_sdc
estimate_parasitics -global_routing
puts "global route after repair"
report_hold_buffers
report_vt_mix
report_clock_skew -setup
report_port_registers core_clk $::core_port_inputs $::core_port_outputs
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/global_route_hold.txt
