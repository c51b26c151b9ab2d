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
# fast corner, for hold from the clock tree on
set fast_libs {}
foreach vt $vt_flavors {
  lappend fast_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set row_height 0.27
set site_width 0.054

# Fractional drive strengths crowd pin access, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# floorplan
set core_utilization 0.52
# Outline fixed from the first synthesis at 48 lags: 10,916 um2 of cells, 147 um2
# of taps and 8,320 um2 of memories at 52% give a 3:2 core of 236.41 x 157.68 um
# (584 rows, 4,378 sites).
set frozen_core_rows 584
set frozen_core_sites 4378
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
# Release 1.1's pins moved onto this outline (make pin_rule). PIN_FILE names
# another file for a trial.
set pin_file [expr {[info exists ::env(PIN_FILE)] ? $::env(PIN_FILE) : "flow/pins_l48.txt"}]
# sides of the specification, which the floorplan check holds the pins to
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

# spare cells
# Equal modules on a grid of columns by rows over the core, each with these
# cells. Every input goes to one of the module's low ties, and the high tie
# stays open for a fix.
set spare_prefix spare_
set spare_columns 7
set spare_rows 5
set spare_cells {
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 2
  OAI21x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  XNOR2x2_ASAP7_75t_R 1
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 2
  TIELOx1_ASAP7_75t_R 3
  TIEHIx1_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
# The module nearest each of these clocks' flops also takes these cells, its
# flops on that clock. They bring a tie of their own, because the module's
# three ties already hold 46 of their 48 pins.
set spare_domain_clocks {clk_dfe clk_cfg}
set spare_domain_cells {
  SDFHx1_ASAP7_75t_R 2
  TIELOx1_ASAP7_75t_R 1
}
# Every row point lies within spare_reach of a module centre. Where the grid
# leaves one farther, the stage adds modules (spare_a0_ and on), at most
# spare_added_max, and stops if that is not enough.
set spare_reach 25.0
set spare_added_max 12
# No module within 5 um of a memory's pin edge, over the memory's rows: the
# 2 um halo and 3 um of rows. The memory's hold buffers and the first cells on
# its pins gather there, and its M4 pins leave through those rows. A wider
# band shuts modules out of the 13 um channel between the prediction and
# tracking memories' pin edges.
set spare_pin_band 5.0
# largest distance from a module's centre to one of its cells after detailed
# placement, beyond which the spare check takes the cell for a stray
set spare_module_spread 8.0
# step between the row points sampled for the largest distance to a module
set spare_sample_step 2.0
# version bits of the ID register, one pair of tie cells each
set version_bits 16
set version_bit_instance {u_regs/g_version[%d].u_id_bit}

# repair at placement
set max_fanout 24
set setup_margin 0.0

# clock trunk
# The trunk plan of the Landerneau-BSYNC clock trunk plan. Positions are shares
# of the core, so the plan follows the outline when the netlist changes size.
set trunk_root_port clk_core
set trunk_mux u_clkmux_core/u_mux
set trunk_select u_clkmux_core/u_select
set trunk_mux_cell AO22x2_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_tap_buffer BUFx6f_ASAP7_75t_SL
set trunk_gate_cell ICGx4_ASAP7_75t_SL
set trunk_spine_y 0.41
set trunk_regions {ingress wipeoff replica capture search track seq egress cfg}
set trunk_tap_x {
  ingress 0.27
  capture 0.31
  search 0.40
  replica 0.52
  wipeoff 0.56
  track 0.60
  cfg 0.76
  seq 0.82
  egress 0.90
}
# Free-running flops by region, matched in order; every ungated clk_core flop
# must match one pattern.
set trunk_free_flops {
  ingress {u_gate_ingress/* u_ingress/* u_rst_dfe_core/*}
  wipeoff {u_gate_wipeoff/*}
  replica {u_gate_replica/*}
  capture {u_gate_capture/*}
  search {u_gate_search/* u_rst_core/*}
  track {u_gate_track/*}
  seq {u_gate_seq/* u_seq/*}
  egress {u_gate_egress/*}
  cfg {u_gate_cfg/* u_bridge/* u_rst_cfg_core/*}
}
set trunk_layer_min M6
set trunk_layer_max M7
# test clock muxes of the other domains, each at its own clock port
set domain_muxes {clk_dfe u_clkmux_dfe clk_cfg u_clkmux_cfg}
# shift-mode constraints, for the scan clock balance
set shift_sdc constraints/shift.sdc

# clock tree
# Trees are built below the region gates, on the ungated branches and from the
# muxes of clk_dfe and clk_cfg, in SLVT cells, with the trunk left as it is.
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
# Clock wires are estimated as M5 wire until they are routed.
set cts_wire_layer M5
# Regions and branches are balanced to the latest region with delay buffers,
# by whole buffers of about balance_step ps each at the slow corner.
set balance_buffer BUFx2_ASAP7_75t_L
set balance_step 22.0
set setup_margin_cts 10
# Hold is repaired to 25 ps at the clock tree and at global route, because
# detailed routing took up to 8 ps of that margin and the level above reads
# hold inside a block a few ps worse than the block alone.
set hold_margin 25
# the routed layout's hold ECO, on extracted wires
set hold_margin_eco 15
# Slew limits are repaired with a margin, because the routed wires of the
# scan enable tree came out a few ps over where the estimates met them.
set repair_slew_margin 10

# global routing
set route_adjustment 0.25
set setup_margin_route 5
# Setup margin of the leakage recovery's threshold voltage swap after routing
set leakage_setup_margin 15
# Paths from an input or to an output carry the level above's budget, so the
# swap leaves them release 2.0's 26.3 ps at sign-off, which had no such stage,
# plus the 10.7 ps by which sign-off read release 2.1's port paths under the flow.
set leakage_port_setup_margin 40

# Hold buffers on input port paths within 10 ps of the port margin are moved
# onto the short branches that need them (flow/port_hold.tcl), at global route
# and again on the routed layout. The 10 ps cover the hold ECO's routing, after
# which corr_ready into corr_word[56] fell from above 40 ps to 36.8 ps. A pin
# takes a buffer only with the floor and one buffer's delay at SS to spare.
set port_hold_setup_floor [expr {$leakage_port_setup_margin + 10}]
set port_hold_setup_scene slow
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_buffer_delay 30
set port_hold_rounds 8

# finish
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set extraction_rules $platform_dir/rcx_patterns.rules

# GDS
set layer_technology $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach flavor {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
# The memories have no layout in the platform and stay empty cells.
set gds_black_boxes {^fake}
