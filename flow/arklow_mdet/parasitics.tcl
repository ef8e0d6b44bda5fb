# Extracted parasitics of arklow_mdet and the final timing reports
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
foreach lib {views clocks} {
    source $flow_dir/lib/$lib.tcl
}
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
open_stage $build_dir/final.odb
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/func.sdc

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves SS and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

# Reports
report_design_area
report_clock_skew -setup
report_port_registers core_clk $::core_port_inputs $::core_port_outputs
report_port_registers ring_clk $::ring_port_inputs $::ring_port_outputs
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
