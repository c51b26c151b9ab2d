# Scan shift mode of bsync (times in ps, loads in fF)

# clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# test inputs on
# Shift holds both test inputs at 1: every domain runs on scan_clk through its
# clock mux, every clock gate is open through its test enable, and the reset
# synchronizers are held released.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# scan ports, from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_arrival -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out*]

# functional ports
# While the chains shift, the tester holds the functional inputs and ignores
# the functional outputs, and every scan flop takes its scan input. These
# paths carry no data, so they are bounded to one scan_clk period instead of
# being cut, and hold has nothing to check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {dfe_* corr_ready ho_* cfg_in_*}]
set_false_path -hold -from [get_ports {dfe_* corr_ready ho_* cfg_in_*}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {dmd_* corr_valid corr_carrier* corr_word* cfg_out_*}]
set_false_path -hold -to [get_ports {dmd_* corr_valid corr_carrier* corr_word* cfg_out_*}]
