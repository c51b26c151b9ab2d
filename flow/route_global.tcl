# Global routing, then repair on the routes' parasitics

source [file join [file dirname [info script]] corners.tcl]

load_corners 10_scan_clock
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $trunk_layer_min-$trunk_layer_max
set_global_routing_layer_adjustment $routing_layer_min-$routing_layer_max $route_adjustment
set_max_fanout $max_fanout [current_design]

global_route -congestion_report_file $flow_dir/reports/route_global_congestion.rpt
estimate_parasitics -global_routing
report_stage route_global_first

# Repair
# Timing on the routes' wires, then the touched nets are routed again.
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin_route
repair_timing -hold -hold_margin $hold_margin
set port_hold_hold_scenes {slow fast}
set port_hold_margin $hold_margin
source [file join [file dirname [info script]] port_hold.tcl]
detailed_placement
check_placement -report_file_name $flow_dir/reports/route_global_legality.rpt
global_route -end_incremental -congestion_report_file $flow_dir/reports/route_global_congestion_final.rpt

estimate_parasitics -global_routing
global_connect
check_supplies legal
check_endpoints $flow_dir/reports/route_global_endpoints.rpt
report_stage route_global
write_checkpoint 11_route_global
