# Settings shared by both modes, sourced after the clocks and the case analysis

# clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory views are typical only, so their own delays get 10% each way in
# place of the design's 5%.
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# asynchronous resets
# A reset port has no clock. It clears the bsync_reset_sync chains directly,
# and they time its release. Its paths are bounded to one clk_core period, so
# that every copy of one reset asserts in the same core cycle, and removal has
# nothing to check.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_core_n rst_dfe_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_dfe_n rst_cfg_n}]
