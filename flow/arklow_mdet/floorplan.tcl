# Floorplan of arklow_mdet: outline, macros, keep-out, rows, taps and pins
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
foreach lib {views geometry macros pins} {
    source $flow_dir/lib/$lib.tcl
}
set_thread_count $::env(THREADS)

read_lefs
read_liberties
read_verilog $::env(BUILD_DIR)/synth.v
link_design $design_name
set block [ord::get_db_block]

# Outline
# The die is exactly 3:2 and its height a whole number of rows. The outline was fixed at
# RTL freeze as the one whose core the frozen netlist's cells and macros filled to 54%
# (frozen_rows). A later netlist keeps it, and the floorplan check prints its starting
# utilization as a note. The row count that 54% alone would give is printed beside it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set site [find_site $site_name]
set row_height [microns [$site getHeight]]
set margin_extra [expr {2 * $core_margin * ($die_aspect - 1)}]
set core_height [expr {(-$margin_extra + sqrt($margin_extra ** 2 + 4 * $die_aspect * $core_target)) / (2 * $die_aspect)}]
set sized_rows [expr {int(ceil($core_height / $row_height))}]
set rows $frozen_rows
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
set die_width [expr {$die_aspect * $die_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
odb::dbDoubleProperty_create $block synth_area_um2 [expr {$cell_area + $macro_area}]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, %d rows (%d at 54%%)" \
    $cell_area $macro_area $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows $sized_rows]

# Macro pairs
# Signal pins sit on the west edge of an R0 macro, so the west macro of a pair is
# mirrored (MY) and both pin edges face the channel between them. Macros stay on the
# site grid, and a north macro's origin is a whole number of M4 pitches and of rows
# from the core's edge, so that its M4 pins sit on the M4 tracks.
set site_step [microns [$site getWidth]]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set divisor $m4_pitch
set rest [$site getHeight]
while {$rest} {
    lassign [list $rest [expr {$divisor % $rest}]] divisor rest
}
set macro_y_step [microns [expr {$m4_pitch * [$site getHeight] / $divisor}]]

# Channel-estimate memory: one pair at the south edge of the west region, flush with the
# core's west edge
lassign [region_span $region_fractions west] west_x0 west_x1
set pair [block_macros u_hmem*]
set channel [pair_channel $pair $site_step $channel_min]
if {[pair_width $pair $channel] > $west_x1 - $west_x0} {
    error "the channel-estimate pair does not fit the west region"
}
place_pair $pair $core_x0 $core_y0 $channel

# Filter banks: one pair for each parity at the north edge of the east region, the even
# pair on the region's west boundary and the odd pair flush with the core's east edge.
# Sample buffer: two pairs at the south edge below them.
lassign [region_span $region_fractions east] east_x0 east_x1
foreach {pattern edge side} {
    u_fbank_e* north west
    u_fbank_o* north east
    u_sbuf[01] south west
    u_sbuf[23] south east
} {
    set pair [block_macros $pattern]
    set channel [pair_channel $pair $site_step $channel_min]
    if {$side eq "west"} {
        set x [expr {$core_x0 + $site_step * ceil(($east_x0 - $core_x0) / $site_step - 1e-9)}]
    } else {
        set x [expr {$core_x1 - [pair_width $pair $channel]}]
        set x [expr {$core_x0 + $site_step * floor(($x - $core_x0) / $site_step + 1e-9)}]
    }
    set y $core_y0
    if {$edge eq "north"} {
        set y [expr {$core_y1 - [microns [[[lindex $pair 0] getMaster] getHeight]]}]
        set y [expr {$core_y0 + $macro_y_step * floor(($y - $core_y0) / $macro_y_step + 1e-9)}]
    }
    place_pair $pair $x $y $channel
}

# Keep-out for the process and thermal monitor
# No cells, and no wires on M1 to M4. Rows are cut around it, so the rails stop at its edge.
set keepout [keepout_box $keepout_size $keepout_centre]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}
puts [format "keep-out: %.3f %.3f %.3f %.3f" {*}$keepout]

# Rows and taps
# Rows crossing the keep-out are split at its edges, and tapcell then cuts them around
# the macros and caps every row end. A row whose edge lies within half a row of the
# keep-out is split too, because its rail on that edge would reach inside.
lassign [lmap value $keepout {dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
set step [$site getWidth]
set rail_reach [expr {[$site getHeight] / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $rail_reach <= $keep_y0 || [$box yMin] - $rail_reach >= $keep_y1} continue
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($keep_x0 - $row_x0) / $step}]
    set east_x [expr {$row_x0 + $step * int(ceil(double($keep_x1 - $row_x0) / $step))}]
    set east_sites [expr {($row_x1 - $east_x) / $step}]
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Pins
constrain_pins $pin_sides
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    {*}[macro_pin_exclusions 1.0]

write_stage floorplan
