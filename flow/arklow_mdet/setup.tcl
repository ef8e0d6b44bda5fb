# Arklow-MDET block settings, shared by Yosys and OpenROAD

set design_name arklow_mdet

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

set macro_cells {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach cell $macro_cells {
    lappend macro_lefs $lef_dir/$cell.lef
    lappend macro_libs $lib_dir/$cell.lib
}

# Liberty by corner
# LVT is the main flavour and SLVT the fast one. The RVT sequential library is read
# only for ICGx1_ASAP7_75t_R, which the clock-gate wrapper instantiates.
# The register files have a typical view alone, so it stands in at both corners.
set vt_flavours {LVT SLVT}
foreach corner {SS FF} {
    set libs($corner) {}
    foreach vt $vt_flavours {
        lappend libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs($corner) $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    lappend libs($corner) {*}$macro_libs
}
set slow_corner SS
set fast_corner FF

# Cells kept out of mapping and repair
# Weak xp and x1p cells crowd the pins, as in the kit's own flow. DFFHQx4 has no scan
# twin, and every flop must become an SDFH later, so only DFFHQN is mapped.
set dont_use_cells {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    FAx1_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DFFASR*_ASAP7_75t_*
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *_ASAP7_75t_R
}

# Synthesis
# Logic is mapped in LVT alone. SLVT is left to timing repair on the placed design,
# which may take it to at most 35% of the cells.
set core_period_ps 941
set synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_logic_libs [lrange $libs(SS) 0 4]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
set die_aspect 1.5
set core_utilization 0.54
set core_margin 2.16
set frozen_rows 561
set region_fractions {west 0.18 middle 0.40 east 0.42}
set keepout_size 15.0
set keepout_centre {0.40 0.60}
set channel_min 10.0
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo 1.08

# Pins, with port sides from the port table of the specification
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
    west  {s_axis_* rst_n}
    east  {m_axis_*}
    north {ring_*}
    south {core_clk scan_*}
}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5

# Placement
set place_density 0.62
