# Hold repair of arklow_mdet in scan shift, on the clock trees built in the functional mode
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
source $flow_dir/lib/views.tcl
source $flow_dir/lib/vt.tcl
source $flow_dir/lib/clocks.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
open_stage $build_dir/cts_func.odb
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/shift.sdc
free_scan_enable
set_parasitic_model
estimate_parasitics -placement

puts "shift before repair"
report_worst_slack -max
report_worst_slack -min

# Hold on the chains
# Neighbouring flops are joined QN to SI with almost no wire, so most chain links need
# a buffer or two.
set scan_flop_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}
set fast_cells {*_ASAP7_75t_SL}
set hold_margin 5
set_repair_cells 0
add_hold_margins shift
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization 70
detailed_placement
check_placement -verbose
global_connect

write_stage cts

# Reports against the SDC alone
remove_hold_margins
read_sdc [file dirname $flow_dir]/constraints/shift.sdc
free_scan_enable
estimate_parasitics -placement

# Reports
puts "shift after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/cts_shift_hold.txt
