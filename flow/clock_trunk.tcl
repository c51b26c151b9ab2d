# Clock trunk: test mux at the root, trunk buffers, spine, and one tap per region

source [file join [file dirname [info script]] corners.tcl]

load_checkpoint 7_place_detail
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Puts a cell at a point in microns, on the site grid of the row there. The
# detailed placement at the end makes room around it.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [dbu $::site_width]
  set row_height [dbu $::row_height]
  set row_index [expr {int(round(([dbu $y] - [$core yMin]) / double($row_height)))}]
  set row_y [expr {[$core yMin] + $row_index * $row_height}]
  set row_x [expr {[$core xMin] + int(round(([dbu $x] - [$core xMin]) / double($site))) * $site}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no cell $master"
  }
  return [odb::dbInst_create [ord::get_db_block] $lib_master $name]
}

# Spare cells are dont_touch, which also bars a change of their pins' nets,
# so the mark is lifted while a spare flop's clock pin moves.
proc move_spare_clock {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch 1
}

set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_width [micron [$core dx]]
set core_height [micron [$core dy]]
set core_top [expr {$core_y0 + $core_height}]

# Sinks of the root
# The mux output reaches the region gates and the free-running flops directly
# after synthesis. Each sink is taken off and moved to its region's tap.
set mux [find_instance $trunk_mux]
set root_net [[$mux findITerm Y] getNet]
set gates [dict create]
set free [dict create]
set spare_flops {}
foreach region $trunk_regions {
  dict set free $region {}
}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set name [plain_name $inst]
  if {[regexp {^u_gate_([a-z]+)/u_icg$} $name -> region]} {
    if {$region ni $trunk_regions} {
      error "gate $name has no region in the trunk plan"
    }
    dict set gates $region $inst
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    error "clk_core root drives $name ([[$inst getMaster] getName]), which is neither a gate nor a flop"
  }
  if {[string match $spare_prefix* $name]} {
    move_spare_clock $iterm NULL
    lappend spare_flops $iterm
    continue
  }
  set owner ""
  foreach {region patterns} $trunk_free_flops {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set owner $region
        break
      }
    }
    if {$owner ne ""} {
      break
    }
  }
  if {$owner eq ""} {
    error "free-running flop $name matches no region of the trunk plan"
  }
  dict lappend free $owner $iterm
}
foreach region $trunk_regions {
  if {![dict exists $gates $region]} {
    error "region $region has no gate on the clk_core root"
  }
}

# The enable register of each gate, by its name in the gate wrapper
set enables [dict create]
foreach pins [dict values $free] {
  foreach pin $pins {
    if {[regexp {^u_gate_([a-z]+)/enable_q} [plain_name [$pin getInst]] -> region]} {
      dict set enables $region [$pin getInst]
    }
  }
}
foreach region $trunk_regions {
  if {![dict exists $enables $region]} {
    error "region $region has no free-running enable register"
  }
}

# Root
# The test clock mux stands at the clk_core port on the north edge, and the
# first trunk buffer beside it drives the run south.
set port_box [[$block findBTerm $trunk_root_port] getBBox]
set root_x [micron [$port_box xCenter]]
set top_row_y [expr {$core_top - 2 * $row_height}]
$mux swapMaster [[ord::get_db] findMaster $trunk_mux_cell]
place_at $mux $root_x $top_row_y
place_at [find_instance $trunk_select] [expr {$root_x - 1.0}] $top_row_y
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
  }
}
set north [new_buffer clock_trunk_north $trunk_buffer]
[$north findITerm A] connect $root_net
place_at $north $root_x [expr {$top_row_y - $row_height}]

# Spine
# Two buffers at the foot of the run drive the west and the east arm of the
# spine, each with the taps on its side.
set spine_y [expr {$core_y0 + $trunk_spine_y * $core_height}]
set feed_net [new_net clock_trunk_feed]
[$north findITerm Y] connect $feed_net
set arms [dict create]
foreach {arm offset} {west -1.0 east 1.0} {
  set buffer [new_buffer clock_trunk_$arm $trunk_buffer]
  [$buffer findITerm A] connect $feed_net
  place_at $buffer [expr {$root_x + $offset}] $spine_y
  set arm_net [new_net clock_spine_$arm]
  [$buffer findITerm Y] connect $arm_net
  dict set arms $arm [list $buffer $arm_net]
}

# Taps
# Each tap drives its region gate and the root of the ungated branch, both
# placed beside it, and the gate's enable register beside the gate.
set tap_row_y [expr {$spine_y - $row_height}]
set trunk_cells [list $mux $north]
set trunk_nets [list $root_net $feed_net]
dict for {arm entry} $arms {
  lappend trunk_cells [lindex $entry 0]
  lappend trunk_nets [lindex $entry 1]
}
foreach region $trunk_regions {
  set x [expr {$core_x0 + [dict get $trunk_tap_x $region] * $core_width}]
  set tap [new_buffer clock_tap_$region $trunk_tap_buffer]
  set arm [expr {$x < $root_x ? "west" : "east"}]
  [$tap findITerm A] connect [lindex [dict get $arms $arm] 1]
  place_at $tap $x $tap_row_y
  set tap_net [new_net clock_region_$region]
  [$tap findITerm Y] connect $tap_net

  set gate [dict get $gates $region]
  $gate swapMaster [[ord::get_db] findMaster $trunk_gate_cell]
  [$gate findITerm CLK] connect $tap_net
  place_at $gate [expr {$x + 1.0}] $tap_row_y
  place_at [dict get $enables $region] [expr {$x + 1.0}] [expr {$tap_row_y - $row_height}]

  set branch [new_buffer clock_free_$region $trunk_tap_buffer]
  [$branch findITerm A] connect $tap_net
  place_at $branch [expr {$x - 1.0}] $tap_row_y
  set branch_net [new_net clock_branch_$region]
  [$branch findITerm Y] connect $branch_net
  foreach iterm [dict get $free $region] {
    $iterm connect $branch_net
  }
  lappend trunk_cells $tap
  lappend trunk_nets $tap_net
  puts [format "tap %-8s at %6.1f %6.1f: gate %s, %d free-running flops" $region $x $tap_row_y \
    [plain_name $gate] [llength [dict get $free $region]]]
}

# Spare flops
# Each spare flop goes on the ungated branch of the region whose tap, as
# placed above, is nearest to it.
set spare_count [dict create]
foreach iterm $spare_flops {
  set box [[$iterm getInst] getBBox]
  set nearest Inf
  foreach region $trunk_regions {
    set tap_box [[find_instance clock_tap_$region] getBBox]
    set distance [expr {hypot([$box xCenter] - [$tap_box xCenter], [$box yCenter] - [$tap_box yCenter])}]
    if {$distance < $nearest} {
      set nearest $distance
      set owner $region
    }
  }
  move_spare_clock $iterm [$block findNet clock_branch_$owner]
  dict incr spare_count $owner
  puts [format "spare flop %-22s at %6.1f %6.1f: %s branch, tap %.1f um away" [plain_name [$iterm getInst]] \
    [micron [$box xCenter]] [micron [$box yCenter]] $owner [micron $nearest]]
}
dict for {region count} $spare_count {
  puts "spare flops on the $region branch: $count"
}

# Muxes of the other domains
# Each stands at its own clock port, so that its tree starts there.
foreach {port name} $domain_muxes {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {max($core_x0, min($core_x0 + $core_width - 1.0, [micron [$box xCenter]]))}]
  set y [expr {max($core_y0, min($core_top - $row_height, [micron [$box yCenter]]))}]
  place_at [find_instance $name/u_mux] $x $y
  place_at [find_instance $name/u_select] $x [expr {$y + $row_height}]
}

global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setSigType CLOCK
  $net setDoNotTouch 1
}

# The trunk nets get twice the width and spacing on their layers.
create_ndr -name trunk_rule -width "$trunk_layer_min:$trunk_layer_max *2" -spacing "$trunk_layer_min:$trunk_layer_max *2"
foreach net $trunk_nets {
  assign_ndr -ndr trunk_rule -net [$net getName]
}

check_placement -report_file_name $flow_dir/reports/clock_trunk_legality.rpt
check_supplies legal
write_checkpoint 8_clock_trunk
