# Copies the hand-off views of arklow_mdet into views/ and writes their manifest
# Usage: tclsh flow/handoff.tcl BUILD_DIR VIEWS_DIR
lassign $argv build_dir views_dir
set design arklow_mdet

# Name in views/, file in the build folder, kept (committed or build), generator
# Netlist, SPEF and GDS stay in the build folder: they are large, and the project
# commits no netlist, parasitics or layout. The manifest holds their size and hash.
set views [list \
    [list $design.lef              final.lef                committed flow/arklow_mdet/abstract.tcl] \
    [list ${design}_SS.lib         ${design}_SS.lib         committed flow/arklow_mdet/liberty.tcl] \
    [list ${design}_FF.lib         ${design}_FF.lib         committed flow/arklow_mdet/liberty.tcl] \
    [list ${design}_SS_early.lib   ${design}_SS_early.lib   committed flow/arklow_mdet/liberty.tcl] \
    [list ${design}_FF_early.lib   ${design}_FF_early.lib   committed flow/arklow_mdet/liberty.tcl] \
    [list ${design}_func_SS.sdc    ${design}_func_SS.sdc    committed flow/arklow_mdet/constraints.tcl] \
    [list ${design}_func_FF.sdc    ${design}_func_FF.sdc    committed flow/arklow_mdet/constraints.tcl] \
    [list ${design}_shift_SS.sdc   ${design}_shift_SS.sdc   committed flow/arklow_mdet/constraints.tcl] \
    [list ${design}_shift_FF.sdc   ${design}_shift_FF.sdc   committed flow/arklow_mdet/constraints.tcl] \
    [list ${design}_stages.txt     reports/check_stages.txt committed scripts/check_stages.tcl] \
    [list ${design}_fanout.txt     reports/check_fanout.txt committed scripts/check_fanout.tcl] \
    [list $design.v                final.v                  build     flow/arklow_mdet/netlist.tcl] \
    [list $design.spef             final.spef               build     flow/arklow_mdet/parasitics.tcl] \
    [list $design.gds              final.gds                build     "flow/backend.mk (def2stream.py, flow/lib/clear_gds_dates.py)"] \
]

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

# The commit whose scripts wrote the views. Uncommitted changes outside views/ are named.
set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain --untracked-files=no -- . ":(exclude)$views_dir"]
if {$changes ne ""} {
    append commit " with uncommitted changes"
}

set database $build_dir/final.odb
if {![file readable $database]} {
    error "handoff: cannot read $database"
}
file mkdir $views_dir
set rows {}
foreach view $views {
    lassign $view name built kept generator
    set source $build_dir/$built
    if {![file readable $source]} {
        error "handoff: cannot read $source"
    }
    if {$kept eq "committed"} {
        file copy -force $source $views_dir/$name
        set shown $views_dir/$name
    } else {
        set shown $source
    }
    lappend rows [format "%-40s %-9s %11d  %s  %s" $shown $kept [file size $source] [sha256 $source] $generator]
}

set manifest [open $views_dir/manifest.txt w]
puts $manifest "# Hand-off views of $design: written by flow/handoff.tcl (make views)"
puts $manifest "commit    $commit"
puts $manifest "database  $database  [file size $database] bytes  sha256 [sha256 $database]"
puts $manifest ""
puts $manifest [format "%-40s %-9s %11s  %-64s  %s" file kept bytes sha256 generator]
foreach row $rows {
    puts $manifest $row
}
close $manifest
puts "handoff: [llength $rows] views, manifest $views_dir/manifest.txt"
