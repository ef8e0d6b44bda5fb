# Clock trees of arklow_mdet and timing repair in the functional mode
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
foreach lib {views geometry chains clocks vt} {
    source $flow_dir/lib/$lib.tcl
}
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
set func_sdc [file dirname $flow_dir]/constraints/func.sdc
open_stage $build_dir/scanned.odb
read_sdc $func_sdc
set_parasitic_model
estimate_parasitics -placement

# Register-file clocks
# The tree builder would give the ten register files a tree of their own, clocked well
# ahead of the flops around them. Their clock pins are taken off before the tree is
# built, and each gets a buffer of its own on the register tree after.
set detached [detach_macro_clocks]
puts "clock: [llength $detached] register-file clock pins detached"

# Trees for core_clk and ring_clk
set clock_buffers BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Clock gates
# The tree builder puts the clock gates on a tree of their own and balances the
# gated trees against the free-running one only roughly. A gate whose registers are
# clocked ahead of the free-running ones gets buffers in series at its clock pin.
balance_clock_gates core_clk $clock_buffers 3
set macro_buffers [attach_macro_clocks $detached $clock_buffers]

# Port registers and register files
# The port registers of each edge get buffers of their own, and these and the register
# files' buffers are trimmed to the registers' mean latency.
set port_buffers [group_port_registers core_clk $::core_port_inputs $::core_port_outputs $clock_buffers 16]
balance_groups core_clk $clock_buffers [concat $port_buffers $macro_buffers] 10 4

# Scan chains in clock-leaf order
order_chains_by_leaf $build_dir/scan_chains.txt $build_dir/scan_order.txt
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt

# Port budgets against the built tree
# The SDC places the port delays at the registers' mean clock arrival once the tree
# exists, so it is read again here.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

puts "clock tree before repair"
report_port_registers core_clk $::core_port_inputs $::core_port_outputs
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Legalization of the tree buffers
detailed_placement
estimate_parasitics -placement

# Repair
# Setup first at the slow corner, then hold, which looks at both corners and binds at
# the fast one. Setup may take SLVT up to the specification's share, and hold buffers
# are LVT. The shift mode gets its own hold repair in the next session.
set scan_flop_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}
set fast_cells {*_ASAP7_75t_SL}
set slvt_share 0.35
set repair_utilization 70
set setup_margin 10

# Hold aims 10 ps above the SDC. The second routed run came out 5 ps under the
# global-route estimate at FF, and a block's hold reads a few picoseconds worse again
# in flat timing at the top.
set hold_margin 10
set_repair_cells 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_utilization
if {[limit_fast_cells $slvt_share]} {
    set_repair_cells 0
    repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -max_utilization $repair_utilization
}
set_repair_cells 0
add_hold_margins func
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization $repair_utilization
detailed_placement
check_placement -verbose
global_connect

write_stage cts_func

# Reports against the SDC alone
remove_hold_margins
read_sdc $func_sdc
estimate_parasitics -placement

# Reports
puts "func after repair"
report_hold_buffers
report_vt_mix
report_clock_skew -setup
report_clock_latency
report_port_registers core_clk $::core_port_inputs $::core_port_outputs
report_port_registers ring_clk $::ring_port_inputs $::ring_port_outputs
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/cts_func_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/cts_func_hold.txt
