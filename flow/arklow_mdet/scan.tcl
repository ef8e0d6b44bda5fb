# Scan chains of arklow_mdet, stitched by location on the placed design
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
foreach lib {views geometry chains vt} {
    source $flow_dir/lib/$lib.tcl
}
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
set placed $build_dir/placed.odb
if {[info exists ::env(PLACED)]} {
    set placed $::env(PLACED)
}
open_stage $placed
read_sdc [file dirname $flow_dir]/constraints/shift.sdc
set_parasitic_model
set block [ord::get_db_block]

# Flops by clock
# Eight chains shift on core_clk and chain 8 on ring_clk, so no chain needs a lockup latch.
set by_clock [scan_flops_by_clock]
if {[lsort [dict keys $by_clock]] ne {core_clk ring_clk}} {
    error "scan flops on clocks [dict keys $by_clock], expected core_clk and ring_clk"
}
set core_chains 8
set ring_chain 8
set sync_first_stage *sync_meta*
set band_height [expr {4 * [[find_site $site_name] getHeight]}]

# Core chains
# The core flops are cut into eight stripes of equal count, west to east, and the stripes
# go to the chains in the order of their scan_in pins along the south edge.
set pins {}
for {set i 0} {$i < $core_chains} {incr i} {
    lappend pins [list $i [lindex [bterm_centre [$block findBTerm scan_in\[$i\]]] 0]]
}
set chain_of_stripe [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
set chains {}
foreach stripe [split_stripes [dict get $by_clock core_clk] $core_chains] chain $chain_of_stripe {
    dict set chains $chain [keep_off_chain_end [loop_order $stripe $band_height] $sync_first_stage]
}

# Ring chain
dict set chains $ring_chain [keep_off_chain_end [loop_order [dict get $by_clock ring_clk] $band_height] $sync_first_stage]

# Stitching
# Each scan input reaches the first flop of its chain with no logic between, and the
# first routed run missed hold there by up to 42 ps in shift. The flow's own STA found
# no path into those SI pins at all, so hold repair never saw them. Five buffers in
# series after the port buffer (about 45 ps at FF) stand in for that repair, and shift
# setup has over a nanosecond to spare on these paths.
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain position instance, from scan_in to scan_out; written by flow/arklow_mdet/scan.tcl"
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    set in_net [input_port_buffer scan_in\[$chain\] BUFx4_ASAP7_75t_L]
    set in_net [delay_chain $in_net 5 BUFx2_ASAP7_75t_L [$block findInst scan_in_${chain}_buffer]]
    stitch_chain $flops $in_net scan_out\[$chain\]
    set length 0
    set previous ""
    set position 0
    foreach flop $flops {
        puts $listing "$chain $position [string map {\\ {}} [$flop getName]]"
        incr position
        if {$previous ne ""} {
            lassign [inst_centre $previous] x0 y0
            lassign [inst_centre $flop] x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $flop
    }
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
    puts [format "chain %d: %s, %d flops, %.0f um between flops, ends on %s" \
        $chain $clock [llength $flops] [microns $length] [[lindex $flops end] getName]]
}
close $listing

# Scan enable
# Both modes hold scan_en by case analysis, so neither buffer_ports nor repair_design
# touches it, and the port would drive every scan flop and clock gate alone. It gets
# its own port buffer here, and the case is lifted for the repair below, which then
# builds the enable's buffer tree.
input_port_buffer scan_en BUFx4_ASAP7_75t_L
unset_case_analysis [get_ports scan_en]

# Legalization and repair of the new nets
set scan_flop_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}
set fast_cells {*_ASAP7_75t_SL}
detailed_placement
estimate_parasitics -placement
set_repair_cells 0
repair_design -max_utilization 70
detailed_placement
check_placement -verbose
set_case_analysis 1 [get_ports scan_en]
estimate_parasitics -placement
global_connect

write_stage scanned
write_verilog $build_dir/scan.v

# Reports
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/scan_electrical.txt
