# Power grid of arklow_mdet
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
source $flow_dir/lib/views.tcl
source $flow_dir/lib/geometry.tcl
open_stage $::env(BUILD_DIR)/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows, so they stop at the macros and at the keep-out.
# M8 and M9 carry the supply pins, and a bump pitch of 40 um falls on every M9 strap pair.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run the same way, and the M6 strap pitch does not divide the M8 pitch, so
# direct stacks from M5 to M8 collide with M6 straps of the other net under about half
# of the M8 straps and are dropped there. M7 straps join M6 to M8 instead. Their V6 cuts
# must stand 45 nm apart, which pdngen's default pitch misses, and M8 to M9 needs a
# wider cut pitch than the default too.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files
# Their supply pins are horizontal M4 stripes, crossed here by M5 straps that join the
# core grid's M6.
define_pdn_grid -name macros -macro -cells $macro_cells -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
write_stage pdn
