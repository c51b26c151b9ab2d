# Global placement, timing driven, then design rule repair

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_scan_swap
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set_max_fanout $max_fanout [current_design]

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Repair also builds the buffer trees of the scan enable, which reaches every
# flop, and of test_mode, which the constraints hold by case analysis.
estimate_parasitics -placement
repair_design {*}$repair_design_args
global_connect

check_macros
check_supplies
check_endpoints $flow_dir/reports/place_global_endpoints.rpt
report_timing_summary place_global
write_checkpoint 4_place_global
