# ----------------------------------------------------------------------
# settings.tcl    Layout flow settings by stage
# ----------------------------------------------------------------------

set design_top       dmc
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set lib_dir          $platform_dir/lib/NLDM
set lef_dir          $platform_dir/lef

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT first, so flops and clock cells are LVT
set vt_flavours      {LVT RVT SLVT}
set macro_masters    {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}

proc corner_libs {corner} {
    set files {}
    foreach vt $::vt_flavours {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set base $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib
            lappend files [expr {[file exists $base] ? $base : "$base.gz"}]
        }
    }
    return $files
}

set slow_libs        [corner_libs SS]
set fast_libs        [corner_libs FF]
set macro_libs       [lmap master $macro_masters {string cat $lib_dir/$master.lib}]

set tech_lef         $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs        [lmap vt {L R SL} {string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs       [lmap master $macro_masters {string cat $lef_dir/$master.lef}]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# DFFHQx4 has no scan twin; the rest are barred by the platform
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set dont_use         [concat $platform_dont_use DFFHQx4*]
set hold_cells       {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}

# Sequential cells of the faster and slower flavours are kept out of mapping
set synth_dont_use   [concat $dont_use *DFF*_75t_R *DFF*_75t_SL *DHL*_75t_R *DHL*_75t_SL *DLL*_75t_R *DLL*_75t_SL]
set synth_threads    8
set slvt_share_limit 0.32

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.270
set core_margin      1.08

set target_util      0.62
set aspect           1.6

# Outline frozen with the RTL. The routed pass of the frozen RTL placed
# 34,753 um2 of cells, taps and macros, which fill 62% of this core at
# 1.6:1 (5,546 sites by 693 rows).
set core_width       299.484
set core_height      187.110

# Growth of the synthesized cell area up to routing (tree, repair, taps);
# scan is added exactly from the flop count. It gives the estimate that
# the floorplan prints beside the frozen outline.
set cell_growth      1.15

# Lane logic band along the south edge, free of macros
set south_band       20.0

# Keep-out around every macro, and channels in front of the pin edges
set macro_halo       1.08
set pin_channel_min  8.0
set wide_channel_min 14.0
set centre_gap_min   14.0

# Between stacked macros: the lower macro's top-edge M4 and the upper macro's
# bottom pin break M4 spacing when they abut
set stack_gap        0.27

# North centre span for the fabric pins, as a share of the core width
set fabric_span      0.30

set signal_layers    M1-M7
set clock_layers     M4-M7
set pin_layer_hor    M4
set pin_layer_ver    M5

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25.0
set bump_pitch       50.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains      16
set core_chains      14
set sync_modules     {dmc_sync dmc_reset_sync}
set scan_gate_master AND2x2_ASAP7_75t_L

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.70
set derate_cells     0.05
set derate_macros    0.10
set setup_margin     0.0
set place_threads    8
