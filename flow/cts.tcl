# Clock trees below the trunk, region balancing, then timing repair at both corners

source [file join [file dirname [info script]] corners.tcl]

load_corners 8_clock_trunk 0
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $trunk_layer_min-$trunk_layer_max
set_wire_rc -clock -layer $cts_wire_layer
set clock_tree_args [expr {[info exists ::env(CLOCK_TREE_ARGS)] ? $::env(CLOCK_TREE_ARGS) : {}}]

proc gated_net {region} {
  return [[[find_instance u_gate_$region/u_icg] findITerm GCLK] getNet]
}

proc branch_net {region} {
  return [[ord::get_db_block] findNet clock_branch_$region]
}

# Trees
# Every gated net and every ungated branch is listed, because the tree
# builder leaves a net behind a gate without a tree unless it is named.
set tree_nets {}
foreach region $trunk_regions {
  lappend tree_nets [[gated_net $region] getName] [[branch_net $region] getName]
}
foreach {port mux} $domain_muxes {
  lappend tree_nets [[[[find_instance $mux/u_mux] findITerm Y] getNet] getName]
}

# A leaf gate below a region gate that drives flops gets a tree of its own,
# and takes its clock from the region gate's output rather than from a leaf of
# the region's tree, so that its tree runs beside the region's. It leaves the
# region's net while that tree is built and joins it after. A memory's gate
# drives its one clock pin directly and stays on a leaf of the region's tree.
set flop_leaf_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [plain_name $inst]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_gate_* $name]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] <= 2} {
    continue
  }
  lappend tree_nets [$net getName]
  set clock_pin [$inst findITerm CLK]
  set region_net [$clock_pin getNet]
  set region ""
  foreach region_name $trunk_regions {
    if {[gated_net $region_name] eq $region_net} {
      set region $region_name
    }
  }
  if {$region eq ""} {
    error "leaf gate $name hangs on [plain_name $region_net], which is no region gate's output"
  }
  $clock_pin disconnect
  lappend flop_leaf_gates [list $inst $region]
  puts "leaf gate $name: [llength [$net getITerms]] pins, clocked from the $region gate"
}
puts "tree nets: $tree_nets"
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$clock_tree_args
foreach entry $flop_leaf_gates {
  lassign $entry inst region
  [$inst findITerm CLK] connect [gated_net $region]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# The tree builder does not balance the nets it is given against each other.
# Delay buffers go in front of a region's tap until its gated sinks reach the
# latest region, and in front of its branch root until the free-running flops
# reach the gated ones. The target is fixed in the first round, and a leg gets
# as many buffers as whole steps fit below its target, so it ends within one
# step under it and never past it. Rounding to the nearest step let legs end up
# to half a step past the latest region, and the seq region, whose sinks spread
# over 26 ps, then reached 349.7 ps at SS against the 350 ps cap.
proc region_latencies {} {
  set latencies [dict create]
  foreach region $::trunk_regions {
    set gated [mean [clock_arrivals [clock_sinks [gated_net $region]] clk_core slow]]
    set free [mean [clock_arrivals [clock_sinks [branch_net $region]] clk_core slow]]
    dict set latencies $region [list $gated $free]
  }
  return $latencies
}

proc add_delay {region leg count} {
  set load [find_instance clock_${leg}_$region]
  set box [$load getBBox]
  set location [list [micron [$box xMin]] [micron [$box yMin]]]
  [[$load findITerm A] getNet] setDoNotTouch 0
  $load setDoNotTouch 0
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::balance_buffer -load_pins [list clock_${leg}_$region/A] \
      -location $location -buffer_name balance_${leg}_$region -net_name balance_${leg}_${region}_net
  }
}

set latencies [region_latencies]
set target [tcl::mathfunc::max {*}[lmap {region entry} $latencies {lindex $entry 0}]]
for {set round 1} {$round <= 6} {incr round} {
  set added 0
  dict for {region entry} $latencies {
    lassign $entry gated free
    puts [format "balance round %d: %-8s gated %6.1f ps, free-running %6.1f ps, target %6.1f ps" \
      $round $region $gated $free $target]
    foreach {leg lag} [list tap [expr {$target - $gated}] free [expr {$gated - $free}]] {
      set count [expr {int(floor($lag / $balance_step))}]
      if {$count > 0} {
        add_delay $region $leg $count
        incr added $count
      }
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  set latencies [region_latencies]
}
if {$added > 0} {
  error "regions still apart after $round rounds of balancing"
}

# A leaf gate's flops are brought up to the mean of the other gated sinks of
# their region, and never past it, by delay buffers in front of the leaf gate,
# in one round, since the region's own sinks do not move with them.
proc leaf_latencies {inst region} {
  set leaf_sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  set leaf_names [lmap iterm $leaf_sinks {$iterm getName}]
  set region_sinks {}
  foreach iterm [clock_sinks [gated_net $region]] {
    if {[$iterm getName] ni $leaf_names} {
      lappend region_sinks $iterm
    }
  }
  return [list [mean [clock_arrivals $leaf_sinks clk_core slow]] [mean [clock_arrivals $region_sinks clk_core slow]]]
}
foreach entry $flop_leaf_gates {
  lassign $entry inst region
  lassign [leaf_latencies $inst $region] leaf others
  set name [plain_name $inst]
  set count [expr {int(floor(($others - $leaf) / $balance_step))}]
  puts [format "leaf gate %s: its flops %.1f ps, the region's other sinks %.1f ps, %d delay buffers" \
    $name $leaf $others [expr {max($count, 0)}]]
  set box [$inst getBBox]
  set location [list [micron [$box xMin]] [micron [$box yMin]]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $balance_buffer -load_pins [list $name/CLK] \
      -location $location -buffer_name balance_leaf_$index -net_name balance_leaf_${index}_net
  }
}
if {[llength $flop_leaf_gates] > 0} {
  estimate_parasitics -placement
  foreach entry $flop_leaf_gates {
    lassign $entry inst region
    lassign [leaf_latencies $inst $region] leaf others
    puts [format "leaf gate %s balanced: its flops %.1f ps, the region's other sinks %.1f ps" \
      [plain_name $inst] $leaf $others]
  }
}

# The trunk with its balancing legs stays as built from here on.
foreach cell [get_cells {balance_* clock_tap_* clock_trunk_*}] {
  set inst [find_instance [get_full_name $cell]]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Repair
# Port budgets follow the tree from here, so the constraints are read again.
# The fanout limit holds from here too. The tree builder takes it as the size
# of its leaf clusters, which made one level more in the large regions.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

# Every switching port gets a buffer of its own, which the repairs keep.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -report_file_name $flow_dir/reports/cts_legality.rpt

estimate_parasitics -placement
global_connect
check_supplies legal
check_endpoints $flow_dir/reports/cts_endpoints.rpt
report_stage cts
write_checkpoint 9_cts
