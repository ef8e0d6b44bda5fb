# Port timing of arklow_mdet at one corner, from its Liberty view or from its netlist and SPEF
set root [file normalize [file dirname [info script]]/..]
source $root/flow/arklow_mdet/setup.tcl
set view $::env(PORT_VIEW)
set corner $::env(PORT_CORNER)
set table_path $::env(PORT_TABLE)
sta::set_thread_count $::env(THREADS)

if {$view eq "liberty"} {
    set inputs [list $::env(PORT_SDC) $::env(PORT_LIBERTY) $::env(PORT_LIBERTY_EARLY)]
} else {
    set inputs [list $::env(PORT_SDC) $::env(PORT_NETLIST) $::env(PORT_SPEF)]
}
foreach path $inputs {
    if {![file readable $path]} {
        error "port timing: cannot read $path"
    }
}

# One corner a session
suppress_msg 1212
foreach lib $libs($corner) {
    read_liberty $lib
}

# The Liberty view is a cell, so it is timed in the wrapper, with the late view on late
# paths and the early view on early ones. The netlist is timed as its
# own top, because read_spef -path leaves the block's port nets unannotated when a
# wrapper drives them (all 336 port drivers in a trial). The wrapper's ports carry the
# block's names, so one SDC serves both.
if {$view eq "liberty"} {
    read_liberty -max $::env(PORT_LIBERTY)
    read_liberty -min $::env(PORT_LIBERTY_EARLY)
    read_verilog $root/tests/views/wrapper.v
    link_design arklow_mdet_wrapper
} else {
    read_verilog $::env(PORT_NETLIST)
    link_design $design_name
    read_spef $::env(PORT_SPEF)
}

# The block's constraints, less the line that names the block as the design
set source [open $::env(PORT_SDC)]
set lines [split [read $source] \n]
close $source
file mkdir [file dirname $table_path]
set wrapper_sdc [file rootname $table_path].sdc
set copy [open $wrapper_sdc w]
foreach line $lines {
    if {![string match current_design* $line]} {
        puts $copy $line
    }
}
close $copy
read_sdc $wrapper_sdc

# write_timing_model writes nominal delays, so the derates come off unless PORT_OCV is
# set. With them on, the netlist's paths carry OCV that the view's check arcs lack.
if {![info exists ::env(PORT_OCV)] || !$::env(PORT_OCV)} {
    unset_timing_derate
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Worst slack over the port's paths, and whether it is a set_max_delay bound
proc port_slack {args} {
    set worst ""
    set bound 0
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set bound [$path_end is_path_delay]
        }
    }
    if {$worst eq ""} {
        return "none -"
    }
    return [format "%.3f %s" $worst [expr {$bound ? "max_delay" : "clocked"}]]
}

set table [open $table_path.part w]
puts $table "# port timing of $design_name, $view view at $corner"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
        set through -from
    } else {
        set through -to
    }
    puts $table "setup $name [port_slack $through $port -path_delay max]"
    puts $table "hold $name [port_slack $through $port -path_delay min]"
}

# Clock insertion: the earliest and latest arrival at the block's registers, which
# for the Liberty view is the arrival at its clock pin plus its internal latency
report_clock_latency -include_internal_latency -digits 3 > $table_path.latency
set source [open $table_path.latency]
set clock ""
set edge ""
set found 0
foreach line [split [read $source] \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
        puts $table "insertion $clock/$edge/min $early clocked"
        puts $table "insertion $clock/$edge/max $late clocked"
        incr found
    }
}
close $source
if {$found == 0} {
    error "port timing: no clock latency in $table_path.latency"
}
close $table
file rename -force $table_path.part $table_path
puts "port timing: $view at $corner, [llength [get_ports *]] ports, $table_path"
