# Functional mode of bsync (times in ps, loads in fF)

# clocks
# 1.125 GHz grade
set core_period 888
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_dfe -period 4000 [get_ports clk_dfe]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

# test inputs off
# Functional use holds both test inputs at 0, so each clock mux passes its own
# domain's clock and every clock gate follows its enable register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean clock arrival at the registers, which
# at_mean_arrival gives as a reference pin once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set dfe_arrival [at_mean_arrival clk_dfe]
set cfg_arrival [at_mean_arrival clk_cfg]

# west: samples in
set_input_delay {*}$dfe_arrival -max 1800 [get_ports dfe_*]
set_input_delay {*}$dfe_arrival -min 0 [get_ports dfe_*]

# east: samples out
set_output_delay {*}$core_arrival -max 350 [get_ports dmd_*]
set_output_delay {*}$core_arrival -min 0 [get_ports dmd_*]

# east: correction words
set_output_delay {*}$core_arrival -max 470 [get_ports {corr_valid corr_carrier* corr_word*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {corr_valid corr_carrier* corr_word*}]
set_input_delay {*}$core_arrival -max 470 [get_ports corr_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports corr_ready]

# east: handover
set_input_delay {*}$core_arrival -max 420 [get_ports ho_*]
set_input_delay {*}$core_arrival -min 0 [get_ports ho_*]

# south: register ring
set_input_delay {*}$cfg_arrival -max 5000 [get_ports cfg_in_*]
set_input_delay {*}$cfg_arrival -min 0 [get_ports cfg_in_*]
set_output_delay {*}$cfg_arrival -max 5000 [get_ports cfg_out_*]
set_output_delay {*}$cfg_arrival -min 0 [get_ports cfg_out_*]

# clk_dfe to clk_core
# The FIFO write pointer crosses in Gray code into u_sync_* chains, and the
# FIFO words are read only after the synchronized pointer covers them. One
# clk_core period keeps the bits of one pointer step within one core cycle of
# each other, and hold has no meaning between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_dfe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dfe] -to [get_clocks clk_core]

# clk_core to clk_dfe
# The FIFO read pointer crosses back in Gray code into u_sync_* chains for the
# full test, bounded as the write pointer is.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dfe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dfe]

# clk_cfg to clk_core
# The bridge request crosses through a u_sync_* chain, and the access
# registers stay stable from before the request rises until the acknowledge
# is seen. One clk_core period keeps every bit ahead of the synchronized request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# clk_core to clk_cfg
# The acknowledge crosses back through a u_sync_* chain, and the read data
# stays stable until the request falls, bounded as the request side is.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# scan ports
# Functional use holds scan_en at 0, so the chains carry no data. Each scan
# port still gets an arrival on the clock of its own chain (chains 0 to 7 on
# clk_core, 8 on clk_dfe, 9 on clk_cfg), so that the first and last flop of
# every chain stay constrained in this mode too.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 100 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 100 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$dfe_arrival -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$dfe_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$dfe_arrival -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$dfe_arrival -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$cfg_arrival -max 100 [get_ports {scan_in[9]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$cfg_arrival -max 100 [get_ports {scan_out[9]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[9]}]
