# Flow settings by stage

# platform
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $memory_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set vt_flavors {LVT RVT SLVT}
set slow_libs {}
foreach vt $vt_flavors {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set row_height 0.27
set site_width 0.054

# Fractional drive strengths crowd pin access, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# floorplan
set core_utilization 0.52
set core_aspect 1.5
# ceiling after taps, scan, buffers and repair, for routability
set placed_utilization_max 0.65
# 2.16 um is 8 rows, 40 sites and 45 M4 tracks, so a macro on this grid keeps its M4 pins on track.
set core_margin 2.16
set macro_grid 2.16
set macro_halo 2.0
# room between the capture row and the trunk at the clock entry
set trunk_gap 10.0
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {dfe_data* dfe_valid clk_dfe rst_dfe_n}
set east_pins {dmd_* corr_* ho_*}
set ring_pins {cfg_* clk_cfg rst_cfg_n}
set test_pins {scan_clk scan_en test_mode scan_in* scan_out*}
set north_pins {clk_core rst_core_n}

# power grid
set power_net VDD
set ground_net VSS
set supply_pin_layer M9

# scan
set scan_chain_count 10
set scan_chains_core {0 1 2 3 4 5 6 7}
set scan_chains_dfe {8}
set scan_chains_cfg {9}
set scan_clock_roots {clk_core clk_dfe clk_cfg}
set scan_enable_port scan_en

# placement
set routing_layer_min M2
set routing_layer_max M7
set clock_layer_min M4
set place_density 0.60
set place_seed 1

# repair at placement
set max_fanout 24
set setup_margin 0.0
