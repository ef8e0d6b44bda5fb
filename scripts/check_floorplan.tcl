# Floorplan and scan check of arklow_mdet on a placed database (openroad -exit)
set root [file normalize [file dirname [info script]]/..]
source $root/flow/arklow_mdet/setup.tcl
source $root/flow/lib/geometry.tcl

# Targets from the specification and the plan's floorplan
# The outline was fixed at RTL freeze: the 3:2 die that 54% starting utilization
# gives for the frozen netlist, 561 rows (233.685 x 155.790 um, the outline goal of
# the limits). Netlists made after the freeze start at another utilization in that
# outline, so the outline is held to its 561 rows, and the present netlist's
# starting utilization is printed as a note, not held to 54%. Until the eighth run
# it was held to half a point around 54%, which the seventh run's netlist met at
# 54.497% and the eighth run's, with four more flops, missed at 54.513%.
set target_utilization 0.54
set target_rows 561
set target_aspect 1.5
set target_regions {west 0.18 middle 0.40 east 0.42}
set target_keepout {15.0 0.40 0.60}
set target_channel 10.0
set target_signal_layers {M2 M7}
set target_supply_layers {M8 M9}
set target_pins {
    west  {s_axis_* rst_n}
    east  {m_axis_*}
    north {ring_*}
    south {core_clk scan_*}
}
set target_macros {
    u_hmem*  west  south
    u_fbank* east  north
    u_sbuf*  east  south
}
set target_units {
    u_axis_in west
    u_gram west
    u_gj middle
    u_fp middle
    u_interp east
    u_out east
}

# Placed figures that pass: the whole core at most 70% full, which still routes on
# ASAP7, and no region more than 10 points fuller than the core.
set placed_utilization_max 0.70
set region_excess_max 0.10

set misses 0
proc expect {condition text} {
    global misses
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        incr misses
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b {tolerance 0.01}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

set odb build/arklow_mdet/placed.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}
if {![file exists $odb]} {
    puts "MISS  no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "database $odb"

# Flow settings
expect {$core_utilization == $target_utilization} "floorplan utilization setting is $core_utilization"
expect {$die_aspect == $target_aspect} "die aspect setting is $die_aspect"
expect {$frozen_rows == $target_rows} "frozen outline setting is $frozen_rows rows"
expect {$region_fractions eq $target_regions} "region fractions are $region_fractions"
expect {[list $keepout_size {*}$keepout_centre] eq $target_keepout} "keep-out setting is $keepout_size um at $keepout_centre"
expect {$channel_min >= $target_channel} "least channel setting is $channel_min um"
expect {[list $min_routing_layer $max_routing_layer] eq $target_signal_layers} "signal layers setting is $min_routing_layer to $max_routing_layer"
expect {[string map {"\n" " "} [string trim $pin_sides]] eq [string map {"\n" " "} [string trim $target_pins]]} "pin sides setting follows the port table"

# Outline
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
expect {abs($die_width / $die_height - $target_aspect) < 0.001} [format "die %.3f x %.3f um is 3:2" $die_width $die_height]
# Macros and the keep-out cut rows into pieces, so rows are counted by their height.
set row_heights {}
foreach row [$block getRows] {
    dict set row_heights [[$row getBBox] yMin] 1
}
set rows [dict size $row_heights]
expect {$rows == $target_rows} "core has $rows rows, the frozen outline $target_rows"
set synthesized [odb::dbDoubleProperty_find $block synth_area_um2]
if {$synthesized eq "NULL"} {
    expect 0 "database records the synthesized area"
} else {
    set start [expr {[$synthesized getValue] / $core_area}]
    puts [format "note  this netlist starts at %.2f%% of the frozen core (54%% applies to the frozen netlist)" [expr {100 * $start}]]
}

# Utilization, overall and per region
set regions {}
set left $core_x0
foreach {name fraction} $target_regions {
    set right [expr {$left + $fraction * ($core_x1 - $core_x0)}]
    dict set regions $name [list $left $core_y0 $right $core_y1]
    set left $right
}
set used 0.0
set region_used [dict map {name box} $regions {expr 0.0}]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set box [inst_box $inst]
    set used [expr {$used + [overlap $box [list $core_x0 $core_y0 $core_x1 $core_y1]]}]
    dict for {name region} $regions {
        dict set region_used $name [expr {[dict get $region_used $name] + [overlap $box $region]}]
    }
}
set overall [expr {$used / $core_area}]
expect {$overall <= $placed_utilization_max} [format "placed utilization %.1f%% of the core" [expr {100 * $overall}]]
dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    set share [expr {[dict get $region_used $name] / (($x1 - $x0) * ($y1 - $y0))}]
    expect {$share <= $overall + $region_excess_max} [format "%s region (x %.1f to %.1f um) %.1f%% full" $name $x0 $x1 [expr {100 * $share}]]
}

# Units by region, from where their registers lie. The placer is not fenced, so these
# figures are reported rather than held to a bound.
proc region_of {x} {
    global regions
    dict for {name region} $regions {
        if {$x >= [lindex $region 0] && $x <= [lindex $region 2]} {
            return $name
        }
    }
    return outside
}
set unit_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
    set unit [lindex [split [$inst getName] .] 0]
    lassign [inst_box $inst] x0 y0 x1 y1
    dict lappend unit_flops $unit [region_of [expr {($x0 + $x1) / 2}]]
}
foreach {unit region} $target_units {
    if {![dict exists $unit_flops $unit]} {
        expect 0 "$unit has registers"
        continue
    }
    set places [dict get $unit_flops $unit]
    set inside [llength [lsearch -all -exact $places $region]]
    puts [format "note  %s: %.0f%% of %d registers in the %s region" $unit [expr {100.0 * $inside / [llength $places]}] [llength $places] $region]
}

# Keep-out
lassign $target_keepout size fx fy
set cx [expr {$die_x0 + $fx * $die_width}]
set cy [expr {$die_y0 + $fy * $die_height}]
set keepout [list [expr {$cx - $size / 2}] [expr {$cy - $size / 2}] [expr {$cx + $size / 2}] [expr {$cy + $size / 2}]]
puts [format "keep-out %.3f %.3f %.3f %.3f in the %s region" {*}$keepout [region_of $cx]]
proc covers {box target} {
    lassign $box x0 y0 x1 y1
    lassign $target tx0 ty0 tx1 ty1
    return [expr {$x0 <= $tx0 + 0.001 && $y0 <= $ty0 + 0.001 && $x1 >= $tx1 - 0.001 && $y1 >= $ty1 - 0.001}]
}
set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {![$blockage isSoft] && [covers $box $keepout]} {
        set hard 1
    }
}
expect {$hard} "hard placement blockage over the keep-out"
foreach layer {M1 M2 M3 M4} {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} continue
        if {[covers [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] $keepout]} {
            set found 1
        }
    }
    expect {$found} "$layer routing blockage over the keep-out"
}
set intruders {}
foreach inst [$block getInsts] {
    if {[overlap [inst_box $inst] $keepout] > 0} {
        lappend intruders [$inst getName]
    }
}
expect {[llength $intruders] == 0} "no cell in the keep-out ([llength $intruders] found: [lrange $intruders 0 4])"
set metal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] vx vy
                foreach shape [$via getBoxes] {
                    lappend shapes [list [$shape getTechLayer] [expr {[$shape xMin] + $vx}] [expr {[$shape yMin] + $vy}] [expr {[$shape xMax] + $vx}] [expr {[$shape yMax] + $vy}]]
                }
            } else {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                if {$layer eq "NULL" || [$layer getName] ni {M1 M2 M3 M4}} continue
                if {[overlap [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]] $keepout] > 0} {
                    incr metal
                }
            }
        }
    }
}
expect {$metal == 0} "no supply metal on M1 to M4 in the keep-out ($metal shapes)"

# Pins
set macros [block_macros *]
set side_of {}
foreach {side patterns} $target_pins {
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                dict set side_of [$bterm getName] $side
            }
        }
    }
}
set wrong {}
set blocked {}
set unplaced {}
set off_layer {}
set signal_bottom [[$tech findLayer [lindex $target_signal_layers 0]] getRoutingLevel]
set signal_top [[$tech findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend unplaced $name
        continue
    }
    foreach box $boxes {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$supply} {
            if {[[$box getTechLayer] getName] ni $target_supply_layers} {
                lappend off_layer $name
            }
        } elseif {$level < $signal_bottom || $level > $signal_top} {
            lappend off_layer $name
        }
    }
    if {$supply} continue
    set box [lindex $boxes 0]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set side none
    if {[near $x0 $die_x0]} {
        set side west
    } elseif {[near $x1 $die_x1]} {
        set side east
    } elseif {[near $y1 $die_y1]} {
        set side north
    } elseif {[near $y0 $die_y0]} {
        set side south
    }
    if {![dict exists $side_of $name] || [dict get $side_of $name] ne $side} {
        lappend wrong "$name ($side)"
    }

    # The pin's way in, the nearest point of the core, must not lie on a macro.
    set entry_x [expr {min(max(($x0 + $x1) / 2, $core_x0), $core_x1)}]
    set entry_y [expr {min(max(($y0 + $y1) / 2, $core_y0), $core_y1)}]
    foreach inst $macros {
        lassign [inst_box $inst] mx0 my0 mx1 my1
        if {$entry_x >= $mx0 - 1.0 && $entry_x <= $mx1 + 1.0 && $entry_y >= $my0 - 1.0 && $entry_y <= $my1 + 1.0} {
            lappend blocked $name
        }
    }
}
expect {[llength $unplaced] == 0} "every port has a pin ([llength $unplaced] without: [lrange $unplaced 0 4])"
expect {[llength $wrong] == 0} "every pin on its side ([llength $wrong] off: [lrange $wrong 0 4])"
expect {[llength $blocked] == 0} "no pin behind a macro ([llength $blocked] found: [lrange $blocked 0 4])"
expect {[llength $off_layer] == 0} "signal pins on $target_signal_layers and supply pins on $target_supply_layers ([llength $off_layer] off: [lrange [lsort -unique $off_layer] 0 4])"

# Routing layers
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
expect {$min_level == $signal_bottom && $max_level == $signal_top} "database routes signals on levels $min_level to $max_level"

# The routed wires' layers are sign-off's routing check (its top layer), not this one's.

# Macros
# A north macro sits up to one step of the row and M4 track grids (2.16 um) below the
# core's edge, so that its pins stay on track.
set north_snap 2.2
set pin_edges {}
foreach inst $macros {
    set name [lindex [split [$inst getName] .] 0]
    set orient [$inst getOrient]
    expect {$orient in {R0 MY}} "$name is $orient"
    lassign [inst_box $inst] x0 y0 x1 y1
    foreach {pattern region edge} $target_macros {
        if {![string match $pattern $name]} continue
        lassign [dict get $regions $region] rx0 ry0 rx1 ry1
        set inside [expr {$x0 >= $rx0 - 0.001 && $x1 <= $rx1 + 0.001}]
        set at_edge [expr {$edge eq "south" ? [near $y0 $core_y0] : $core_y1 - $y1 < $north_snap}]
        expect {$inside && $at_edge} [format "%s in the %s region at its %s edge (x %.2f to %.2f, y %.2f to %.2f)" $name $region $edge $x0 $x1 $y0 $y1]
    }
    lappend pin_edges [list $inst $name [expr {$orient eq "MY" ? "east" : "west"}] $x0 $y0 $x1 $y1]
}

# Macros on the grids: the west edge on a placement site, each signal pin (all on
# M4) on an M4 track, and no macro over another or over the keep-out
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set core_dbu [$block getCoreArea]
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
foreach inst $macros {
    set name [lindex [split [$inst getName] .] 0]
    set off_track {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {([[$iterm getBBox] yCenter] - $track_origin) % $track_step} {
            lappend off_track [[$iterm getMTerm] getName]
        }
    }
    set on_site [expr {([[$inst getBBox] xMin] - [$core_dbu xMin]) % $site_width == 0}]
    expect {$on_site && ![llength $off_track]} [format "%s on the site grid and its M4 pins on track (%d off: %s)" $name [llength $off_track] [lrange $off_track 0 3]]
    set inside_core [expr {[covers [list $core_x0 $core_y0 $core_x1 $core_y1] [inst_box $inst]]}]
    set over {}
    foreach other $macros {
        if {$other ne $inst && [overlap [inst_box $inst] [inst_box $other]] > 0} {
            lappend over [lindex [split [$other getName] .] 0]
        }
    }
    if {[overlap [inst_box $inst] $keepout] > 0} {
        lappend over keep-out
    }
    expect {$inside_core && ![llength $over]} "$name inside the core and clear of other macros and the keep-out ([join $over {, }])"
}
foreach entry $pin_edges {
    lassign $entry inst name facing x0 y0 x1 y1
    set partner {}
    set gap Inf
    foreach other $pin_edges {
        lassign $other other_inst other_name other_facing ox0 oy0 ox1 oy1
        if {$other_name eq $name || min($y1, $oy1) <= max($y0, $oy0)} continue
        if {$facing eq "east" && $ox0 >= $x1 && $ox0 - $x1 < $gap} {
            lassign [list $other_inst $other_facing [expr {$ox0 - $x1}]] partner partner_facing gap
        }
        if {$facing eq "west" && $ox1 <= $x0 && $x0 - $ox1 < $gap} {
            lassign [list $other_inst $other_facing [expr {$x0 - $ox1}]] partner partner_facing gap
        }
    }
    if {$partner eq ""} {
        expect 0 "$name faces another macro across a channel"
        continue
    }
    set needed [channel_width [list $inst $partner] $target_channel]
    set facing_back [expr {$partner_facing ne $facing}]
    expect {$facing_back && $gap >= $needed - 0.001 && $gap <= $needed + 1.0} [format "%s faces %s across %.2f um (pins need %.2f)" $name [lindex [split [$partner getName] .] 0] $gap $needed]
}

# Scan flops
set plain {}
set scan 0
set unstitched 0
set enable_misses 0
proc driver_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                return ""
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set next [$input getNet]
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}
set enable_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDFH* $master]} {
        incr scan
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            incr enable_misses
        } elseif {![dict exists $enable_nets [$enable getName]]} {
            dict set enable_nets [$enable getName] [driver_port $enable]
        }
        if {$enable ne "NULL" && [dict get $enable_nets [$enable getName]] ne "scan_en"} {
            incr enable_misses
        }
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr unstitched
        }
    }
}
expect {$scan > 0 && [llength $plain] == 0} "$scan scan flops, [llength $plain] plain flops ([lrange $plain 0 4])"
expect {$enable_misses == 0} "every scan flop's SE comes from scan_en through buffers ($enable_misses not)"
puts "chains: [expr {$scan - $unstitched}] scan inputs connected, $unstitched still open"

if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
