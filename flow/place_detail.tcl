# Timing repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 6_spares
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set_max_fanout $max_fanout [current_design]

estimate_parasitics -placement
repair_design {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin
global_connect

detailed_placement
improve_placement
check_placement -report_file_name $flow_dir/reports/place_detail_legality.rpt

estimate_parasitics -placement
check_macros
check_supplies legal
check_endpoints $flow_dir/reports/place_detail_endpoints.rpt
report_timing_summary place_detail
write_checkpoint 7_place_detail
write_verilog -remove_cells [list $tap_cell] $flow_dir/7_place_detail.v
