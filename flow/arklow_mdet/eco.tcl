# Timing ECO of arklow_mdet on the routed database, one step a session (ECO_MODE = func,
# shift, route or report). The func session edits for func, the shift session edits for
# shift, the route session routes what both changed, and the report session times func
# on the result.
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
foreach lib {views vt clocks eco} {
    source $flow_dir/lib/$lib.tcl
}
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
set mode $::env(ECO_MODE)
set input [dict get {func route shift eco_func route eco_unrouted report eco} $mode]
set output [dict get {func eco_func shift eco_unrouted route eco report eco} $mode]
open_stage $build_dir/$input.odb
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/[dict get {func func shift shift route shift report func} $mode].sdc
if {$mode in {shift route}} {
    free_scan_enable
}
set_parasitic_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Extracted parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners. It was
# written after the routed database, because extraction drops the router's patches.
# The func and shift sessions leave the wires of their hold buffers' nets to the route
# session, so both read the routed stage's SPEF: a twin keeps every wire, and only the
# nets that a func hold buffer split lack their new parts in the shift session.
if {$mode eq "report"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/eco.spef
    }
    puts "func after the ECO"
    report_vt_mix
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -violators > $reports/eco_func_slew_after.txt
    set channel [open $reports/eco_func_slew_after.txt]
    puts "slew violators after the ECO: [regexp -all {VIOLATED} [read $channel]]"
    close $channel
    report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_func_setup_after.txt
    report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_func_hold_after.txt
    exit
}

# Routing of both sessions' hold buffers
# The route session reads the database that the shift session left, with the wires of
# the hold buffers' nets taken off, and runs the detailed router once for both modes.
# An incremental detailed route of this block stopped twice in its third pass with
# DRT-1231 (a pin whose access points all fall outside the router's window) on the SE
# pin of u_fp.fp_s1_im_rows[1][10], whose net no edit had touched. The nets of such
# pins lose their wires as well and are routed again from their guides: those listed
# here, and those that the flow's retry (flow/arklow_mdet/eco_route.sh) appends to
# eco_route_pins.txt after a route that stopped so.
set route_pins_file $build_dir/eco_route_pins.txt
set known_pins {{u_fp.fp_s1_im_rows\[1\]\[10\]$_DFF_P_/SE}}
if {$mode eq "route"} {
    set channel [open $build_dir/eco_hold_cells.txt]
    set new_cells [lsearch -all -inline -not -exact [split [string trim [read $channel]] "\n"] {}]
    close $channel
    set pins $known_pins
    if {[file exists $route_pins_file]} {
        set channel [open $route_pins_file]
        foreach line [lsearch -all -inline -not -exact [split [string trim [read $channel]] "\n"] {}] {
            if {$line ne ""} {
                lappend pins $line
            }
        }
        close $channel
    }
    set reroute [llength $new_cells]
    if {$reroute} {
        set cleared {}
        foreach pin $pins {
            set cut [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: instance of pin $pin is not in the database"
            }
            set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: pin $pin has no net"
            }
            set net [$iterm getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                dict set cleared [$net getName] 1
            }
        }
        puts "eco: [llength $new_cells] hold cells to route; wires taken off [dict size $cleared] more nets for [llength $pins] pins without access"
        detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    } else {
        puts "eco: no hold cell to route"
    }
    global_connect
    write_stage $output

    # Swapped twins keep every wire, so the routed stage's parasitics still hold, and
    # only a rerouted block is extracted again.
    if {$reroute} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $build_dir/eco.spef
    } else {
        file copy -force $build_dir/route.spef $build_dir/eco.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/eco.spef
    }
    puts "shift after the ECO"
    report_vt_mix
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_shift_setup_after.txt
    report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_shift_hold_after.txt
    exit
}

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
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
    report_port_registers core_clk $::core_port_inputs $::core_port_outputs
    set sped [speed_late_port_clocks core_clk $::core_port_inputs $::core_port_outputs 40.0 3]
    puts "eco: $sped clock buffers swapped to SLVT for port registers"
}

# Slew by threshold voltage
# A few long nets of the third run came out of routing over the 320 ps slew limit at
# SS. Their LVT drivers take the SLVT twin.
if {$mode eq "func"} {
    set strengthened [swap_slow_drivers 2 $reports/${output}_slew.txt]
    puts "eco: $strengthened drivers swapped to SLVT for slew"
}

# Hold margin for a flat top
# A top that times this block flat reads hold inside it 4 to 6 ps worse than the block
# alone does, so the routed block keeps 8 ps of hold at FF. The sixth run ended at
# 1.1 ps, with 251 endpoints under 8 ps, most of them plain copies into the array's
# and the output stage's registers.
set hold_margin 8

# Hold by threshold voltage
# Paths under the margin first take the slower twin (SLVT to LVT, LVT to RVT) of the
# cell with the most setup slack on each path, which again keeps every wire. Only the
# func session swaps, because the shift SDC does not see func setup.
if {$mode eq "func"} {
    set slowed [swap_hold_paths 4 500 $hold_margin 40]
    puts "eco: $slowed cells swapped to a slower twin for hold"
}

# Slew and hold buffers
# A net that the SLVT twin of its driver leaves over the slew limit gets a buffer at
# its driver (func only): the eighth run's routed database had one, driven by an
# SDFHx1 whose QN fed a far scan link, still 19 ps over after the swap. What the
# swaps leave under the hold margin gets hold buffers. The detailed router sweeps the
# whole block whenever it runs, 8 to 9 minutes a pass at 138,000 instances, so it runs
# once, in the route session, for the buffers of both modes: the func and shift
# sessions each place their buffers, take the wires off the nets they touch and
# global-route them, and write the cells they added.
set pending_file $build_dir/eco_func_hold_cells.txt
set hold_repair [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1]]
set slew_repair 0
if {$mode eq "func"} {
    report_check_types -max_slew -violators > $reports/${output}_slew_left.txt
    set channel [open $reports/${output}_slew_left.txt]
    set slew_repair [regexp {VIOLATED} [read $channel]]
    close $channel
}
set changed {}
if {$hold_repair || $slew_repair} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {$slew_repair} {
        set slew_buffers [buffer_slow_nets BUFx4_ASAP7_75t_L $reports/${output}_slew_left.txt]
        puts "eco: $mode $slew_buffers slew buffers"
    }
    if {$hold_repair} {
        set_repair_cells 0
        repair_timing -hold -hold_margin $hold_margin -setup_margin 3 -max_buffer_percent 5 -max_utilization 72
    }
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
    puts "eco: $mode [llength $changed] hold and slew cells, [dict size $touched] nets to route again"
    global_route -end_incremental
} else {
    puts "eco: $mode no hold path under $hold_margin ps and no net over the slew limit"
}
if {$mode eq "func"} {
    set channel [open $pending_file w]
    foreach inst $changed {
        puts $channel [$inst getName]
    }
    close $channel
    global_connect
    write_stage $output
    puts "eco: func routing left to the shift session; func is timed after it in the report session"
    exit
}

# The shift session writes every hold cell of both sessions for the route session, and
# the database with their nets' wires taken off.
set channel [open $pending_file]
set func_names [lsearch -all -inline -not -exact [split [string trim [read $channel]] "\n"] {}]
close $channel
foreach name $func_names {
    if {[$block findInst $name] eq "NULL"} {
        error "eco: func hold cell $name is not in the database"
    }
}
set channel [open $build_dir/eco_hold_cells.txt w]
foreach name $func_names {
    puts $channel $name
}
foreach inst $changed {
    puts $channel [$inst getName]
}
close $channel
puts "eco: [llength $func_names] func and [llength $changed] shift hold cells to route"
global_connect
write_stage $output
