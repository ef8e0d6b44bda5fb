# Liberty timing views of arklow_mdet at one corner (VIEW_CORNER = SS or FF), late or early
# (VIEW_DELAY = late or early)
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set delay $::env(VIEW_DELAY)
if {$delay ni {late early}} {
    error "liberty: VIEW_DELAY must be late or early, not $delay"
}
file mkdir $build_dir/views

# One corner a session
# With both corners loaded, the fast view took the slow clock-to-output delays.
source $platform_dir/liberty_suppressions.tcl

# Cell views
# OpenSTA times early paths with each pin's capacitance at the low end of its range, but
# write_timing_model writes late paths only, which left the view's output hold up to
# 25 ps optimistic at SS. The early view is written from copies of the cell views with
# every range closed at its low end.
if {$delay eq "late"} {
    foreach lib $libs($corner) {
        read_liberty $lib
    }
} else {
    file mkdir $build_dir/views/early_$corner
    foreach lib $libs($corner) {
        if {$lib in $macro_libs} {
            read_liberty $lib
            continue
        }
        set source [open $lib rb]
        set text [read $source]
        close $source
        if {[string match *.gz $lib]} {
            set text [zlib gunzip $text]
        }
        set number {[-+0-9.eE]+}
        set ranges [regsub -all "(rise|fall)_capacitance_range \\(\\s*($number)\\s*,\\s*($number)\\s*\\)" \
            $text {\1_capacitance_range (\2, \2)} text]
        if {$ranges == 0} {
            error "liberty: no capacitance range in $lib"
        }
        set copy $build_dir/views/early_$corner/[file tail [regsub {\.gz$} $lib {}]]
        set sink [open $copy wb]
        puts -nonewline $sink $text
        close $sink
        read_liberty $copy
    }
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Constraints without port drivers and loads
# write_timing_model counts a port's driving cell into every arc, the clock port's too,
# and adds a port's set_load to every load of its output table (12 fF on m_axis_*, which
# made those arcs 30 ps slow at SS). The top brings its own drivers and loads, so the
# view is written from a copy of the functional SDC without either.
set source [open [file dirname $flow_dir]/constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set unloaded $build_dir/views/func_unloaded_${corner}_$delay.sdc
set copy [open $unloaded w]
puts $copy "# Functional constraints without set_driving_cell and set_load, written by flow/arklow_mdet/liberty.tcl"
foreach line $lines {
    if {![regexp {^(set_driving_cell|set_load)\M} [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
set ::clock_tree_built 1
read_sdc $unloaded

if {$delay eq "late"} {
    set library ${design_name}_$corner
    set path $build_dir/$library.lib
} else {
    set library ${design_name}_${corner}_early
    set path $build_dir/$library.lib
}
write_timing_model -library_name $library -cell_name $design_name $path.part
set source [open $path.part]
set text [read $source]
close $source

# Early view
# Only its clock-to-output arcs replace the late view's. Its check arcs would hold the
# inputs to an early clock at the capture flops, 12 ps optimistic at SS.
proc timing_groups {text} {
    set groups {}
    set pin ""
    set depth 0
    set start -1
    set offset 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        }
        if {$start < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set start $offset
            set depth 0
        }
        if {$start >= 0} {
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth == 0} {
                set end [expr {$offset + [string length $line]}]
                set group [string range $text $start $end]
                set type ""
                set related ""
                regexp {timing_type : (\w+);} $group -> type
                regexp {related_pin : "([^"]+)";} $group -> related
                lappend groups [list $pin $related $type $start $end]
                set start -1
            }
        }
        incr offset [expr {[string length $line] + 1}]
    }
    return $groups
}

if {$delay eq "early"} {
    set source [open $build_dir/${design_name}_$corner.lib]
    set late [read $source]
    close $source
    set late_header [string range $late 0 [string first "cell (" $late]]
    set early_header [string range $text 0 [string first "cell (" $text]]
    regsub {comment\s*: "[^"]*";} $late_header {} late_header
    regsub {comment\s*: "[^"]*";} $early_header {} early_header
    if {[regsub -all "${design_name}_$corner\\M" $late_header $library] ne $early_header} {
        error "liberty: the early and late views of $corner differ ahead of the cell"
    }
    set late_groups [timing_groups $late]
    set early_groups [timing_groups $text]
    if {[llength $late_groups] != [llength $early_groups]} {
        error "liberty: [llength $late_groups] timing groups in the late view of $corner, [llength $early_groups] in the early one"
    }
    set merged $text
    set replaced 0
    for {set index [expr {[llength $late_groups] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $late_groups $index] pin related type start end
        lassign [lindex $early_groups $index] early_pin early_related early_type early_start early_end
        if {"$pin $related $type" ne "$early_pin $early_related $early_type"} {
            error "liberty: timing group $index is $pin $related $type late, $early_pin $early_related $early_type early"
        }
        if {$type ni {rising_edge falling_edge}} {
            set merged [string replace $merged $early_start $early_end [string range $late $start $end]]
        } else {
            incr replaced
        }
    }
    set text $merged
    puts "liberty: $replaced clock-to-output arcs of the early view, [expr {[llength $late_groups] - $replaced}] taken from the late view"
}

# Generator in the library's comment
set comment "$design_name at $corner, $delay paths: written by flow/arklow_mdet/liberty.tcl from final.odb and final.spef"
if {[regsub {comment\s*: "";} $text "comment : \"$comment\";" text] != 1} {
    error "liberty: no comment attribute in $path.part"
}
set lib [open $path w]
puts -nonewline $lib $text
close $lib
file delete $path.part
