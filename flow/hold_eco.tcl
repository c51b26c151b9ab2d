# Slew and hold ECO on the routed layout, in both modes on extracted wires

source [file join [file dirname [info script]] corners.tcl]

# Shift-mode hold is repaired at the scan clock stage on placement estimates
# only. Detailed routing can take a few ps from such a path (scan_in[8] into
# the FIFO missed by 1.5 ps at FF in sign-off), so the routed layout is timed in
# shift mode on its own wires, and endpoints under the margin get buffers.
# Func mode is loaded beside it, because a shift hold path can share its
# endpoint with a func setup path: with shift mode alone, four buffers on
# u_ingress/rest_q[36]'s D pin (183 ps at SS) took func setup to -10 ps.
define_corners slow fast
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $flow_dir/12_route_detail.odb
set clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $trunk_layer_min-$trunk_layer_max
set block [ord::get_db_block]

proc extract_wires {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::flow_dir/reports/hold_eco.spef
  read_spef -name routed $::flow_dir/reports/hold_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/reports/hold_eco.spef
  }
}
extract_wires

# Shift mode on scenes of its own
set_mode shift
define_scene slow_shift -mode shift -liberty [concat $slow_libs $macro_libs] -spef routed
define_scene fast_shift -mode shift -liberty [concat $fast_libs $macro_libs] -spef routed
set func_sdc $::env(FLOW_SDC)
set ::env(FLOW_SDC) $shift_sdc
read_constraints
set_propagated_clock [all_clocks]
set ::env(FLOW_SDC) $func_sdc

proc report_modes {label} {
  foreach {scene name} {slow {func SS} fast {func FF} slow_shift {shift SS} fast_shift {shift FF}} {
    puts [format "hold eco %s: %s hold wns %.1f ps, setup wns %.1f ps" $label $name \
      [worst_slack -min -scene $scene] [worst_slack -max -scene $scene]]
  }
}
report_modes before

# Cells in place stay where they are, so only the new buffers are legalized.
# The port hold step may remove some of them, so they are kept by name.
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed_before [$inst getName]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Slew of the scan enable tree
# Both modes hold scan_en constant by case analysis, so the timer computes no
# slew on its buffer tree, while sign-off checks every net. On routed wires one
# INVx1 in the tree drove nine inverters at 355 ps against the 320 ps limit, so
# the tree is repaired here with the case lifted, and the shift mode's case is
# set again before the hold repair.
set_mode shift
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin {*}$repair_design_args
set_case_analysis 1 [get_ports scan_en]
set_mode func

repair_timing -hold -hold_margin $hold_margin_eco

# Port paths are timed here on their own wires for the first time.
set port_hold_hold_scenes {slow fast slow_shift fast_shift}
set port_hold_margin $hold_margin_eco
source [file join [file dirname [info script]] port_hold.tcl]

# A resized cell may no longer fit its place, so it is legalized with the new ones.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement

# Every net that reaches a new or resized cell is routed again.
set added 0
foreach inst $changed {
  if {![dict exists $masters_before [$inst getName]]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
foreach name $placed_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
puts "hold eco: $added buffers added, [expr {[llength $changed] - $added}] cells resized"

if {[llength $changed] > 0} {
  detailed_route -output_drc $flow_dir/reports/hold_eco_drc.rpt \
    -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1
}
global_connect
check_supplies legal
write_checkpoint 13_hold_eco

# The routed wires as they now stand, for the report
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/reports/hold_eco.spef
read_spef -name routed $flow_dir/reports/hold_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/reports/hold_eco.spef
}
report_modes after
