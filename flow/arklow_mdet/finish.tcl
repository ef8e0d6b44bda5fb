# Fill, final database, netlist, parasitics and abstract of arklow_mdet
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
foreach lib {views chains clocks} {
    source $flow_dir/lib/$lib.tcl
}
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
open_stage $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/func.sdc

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to the
# wires above them. Each threshold flavour in a row needs fillers of its own implant.
set filler_cells {}
foreach flavour {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
check_placement -verbose
global_connect

# Database, DEF and netlist
# Both are written before extraction, which drops the router's patches.
write_stage final
write_def $build_dir/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_sdc $build_dir/final.sdc
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/final.png

# Abstract
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

# Reports
report_design_area
report_clock_skew -setup
report_port_registers core_clk {s_axis_*} {m_axis_*}
report_port_registers ring_clk {ring_in_*} {ring_out_*}
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
