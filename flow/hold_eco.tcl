# Hold ECO on the routed layout, in shift mode on extracted wires

source [file join [file dirname [info script]] corners.tcl]

# Shift-mode hold is repaired at the scan clock stage on placement estimates
# only. Detailed routing can take a few ps from such a path (scan_in[8] into
# the FIFO missed by 1.5 ps at FF in sign-off), so the routed layout is timed in
# shift mode on its own wires, and endpoints under the margin get buffers.
set ::env(FLOW_SDC) $shift_sdc
load_corners 11_route_detail
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $trunk_layer_min-$trunk_layer_max
set block [ord::get_db_block]

proc extract_wires {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::flow_dir/reports/hold_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/reports/hold_eco.spef
  }
  foreach corner {slow fast} {
    puts [format "hold eco: shift mode %s hold wns %.1f ps, setup wns %.1f ps" $corner \
      [worst_slack -min -scene $corner] [worst_slack -max -scene $corner]]
  }
}
extract_wires

# Cells in place stay where they are, so only the new buffers are legalized.
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed_before $inst
  }
}
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_eco
detailed_placement

# Every net that reaches a new buffer is routed again.
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
foreach inst $placed_before {
  $inst setPlacementStatus PLACED
}
puts "hold eco: $added buffers"

if {$added > 0} {
  detailed_route -output_drc $flow_dir/reports/hold_eco_drc.rpt \
    -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1
}
global_connect
check_supplies legal
extract_wires
write_checkpoint 12_hold_eco
