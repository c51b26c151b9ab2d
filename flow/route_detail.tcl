# Detailed routing

source [file join [file dirname [info script]] corners.tcl]

load_corners 11_route_global
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $trunk_layer_min-$trunk_layer_max

detailed_route -output_drc $flow_dir/reports/route_detail_drc.rpt \
  -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1

write_checkpoint 12_route_detail
