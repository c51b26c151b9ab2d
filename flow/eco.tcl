# Functional ECO on the routed layout: new next-state cones for the listed registers

source [file join [file dirname [info script]] corners.tcl]

# Base database
# The base's final database is read where it lies.
set flow_dir [file dirname $::env(ECO_BASE_DATABASE)]
load_corners [file rootname [file tail $::env(ECO_BASE_DATABASE)]]
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $trunk_layer_min-$trunk_layer_max
set block [ord::get_db_block]

remove_fillers

set instances [dict create]
set location_before [dict create]
set master_before [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
  dict set location_before [$inst getName] [$inst getLocation]
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

proc base_instance {name} {
  if {![dict exists $::instances $name]} {
    error "no instance $name in the base database"
  }
  return [dict get $::instances $name]
}

# New cones
# register INSTANCE NET, cell NAME MASTER SOURCE, pin CELL PIN NET, leaf NET KIND INSTANCE PIN
set registers {}
set cells {}
set connections {}
set leaves {}
set stream [open $::env(ECO_CONES)]
foreach line [split [read $stream] "\n"] {
  set words [string trim $line]
  if {$words eq "" || [string index $words 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    register { lappend registers [lrange $words 1 2] }
    cell { lappend cells [lrange $words 1 2] }
    pin { lappend connections [lrange $words 1 3] }
    leaf { lappend leaves [lrange $words 1 4] }
    default { error "unreadable cone line: $line" }
  }
}
close $stream
puts "eco: cones of [llength $registers] registers, [llength $cells] cells, [llength $leaves] leaves"

# Every cell in place stays there, so only the new cells are placed.
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed_before [$inst getName]
  }
}

global_route -start_incremental

# Leaves
# Each leaf is the base's net at the same flop, macro or port. The flops keep
# the output and polarity that synthesis gave them, which eco_cones.py checked
# against both register records, so the new cone reads the same pin.
set nets [dict create]
set touched [dict create]
foreach leaf $leaves {
  lassign $leaf key kind name pin
  switch -- $kind {
    flop - macro {
      set iterm [[base_instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin in the base database"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $key]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name in the base database"
      }
      set net [$bterm getNet]
      # The input's port buffer, where there is one, drives the logic.
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set net [$iterm getNet]
          }
        }
      }
    }
    default { error "unknown leaf kind $kind" }
  }
  dict set nets $key $net
  dict set touched [$net getName] 1
}

# Cells and nets of the cones
set new_cells {}
set new_names [dict create]
foreach cell $cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
  dict set new_names $name 1
}
foreach connection $connections {
  lassign $connection name pin key
  if {![dict exists $nets $key]} {
    dict set nets $key [odb::dbNet_create $block $key]
  }
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm connect [dict get $nets $key]
}
global_connect

# Data pins
# Only D moves to the new cone. Scan input, scan enable and clock stay as they are.
set old_nets {}
foreach register $registers {
  lassign $register name key
  set iterm [[base_instance $name] findITerm D]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $key]
  if {$old_net ne "NULL"} {
    lappend old_nets [$old_net getName]
  }
}

# Old cones
# A cell whose outputs lost every load goes, and so on back along its inputs.
# Flops, macros, taps, tie cells, clock cells and port buffers always stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getName] eq $::tap_cell} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    if {[$iterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set removed_cells {}
set removed_nets 0
set todo $old_nets
while {[llength $todo] > 0} {
  set net [$block findNet [lindex $todo end]]
  set todo [lrange $todo 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  foreach driver $drivers {
    if {![removable $driver]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial]} {
        lappend todo [$other getName]
      }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
  } else {
    dict set touched [$net getName] 1
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed, $removed_nets nets removed"
set stream [open $flow_dir/reports/eco_removed.txt w]
puts $stream [join [lsort $removed_cells] "\n"]
close $stream
check_endpoints $flow_dir/reports/eco_endpoints.rpt

# Placement
# Each new cell goes to the mean of the pins that it connects to: the base's
# pins on the cone's border where they stand, and the other new cells where the
# round before put them. A hundred rounds settle each cone between its leaves
# and its registers, and the legalizer then gives every cell the nearest free
# sites.
set anchors [dict create]
set neighbours [dict create]
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $new_cells {
  set name [$inst getName]
  dict set anchors $name {}
  dict set neighbours $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_names [$other_inst getName]]} {
        dict lappend neighbours $name [$other_inst getName]
      } elseif {[$iterm getIoType] eq "OUTPUT" || [$other getIoType] eq "OUTPUT"} {
        # a base pin on the cone's border: the leaf's driver, or a register's data pin
        dict lappend anchors $name [box_centre [$other_inst getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      dict lappend anchors $name [box_centre [$bterm getBBox]]
    }
  }
}
set centre [box_centre [$block getCoreArea]]
set points [dict create]
foreach inst $new_cells {
  dict set points [$inst getName] $centre
}
for {set round 0} {$round < 100} {incr round} {
  set next [dict create]
  dict for {name point} $points {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach anchor [dict get $anchors $name] {
      lassign $anchor x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach other [dict get $neighbours $name] {
      lassign [dict get $points $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set next $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    } else {
      dict set next $name $point
    }
  }
  set points $next
}
foreach inst $new_cells {
  lassign [dict get $points [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -report_file_name $flow_dir/reports/eco_legality.rpt

# Incremental routing
# Every net that gained or lost a pin is routed again, with the new ones.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted [dict create]
proc unroute {net} {
  dict set ::rerouted [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    unroute $net
  }
}
global_route -end_incremental
puts "eco: [dict size $rerouted] nets to route"

# Held base
# The repairs work on the cones, on the base's logic cells at their borders
# and on the nets that the ECO changed. Every other net and cell, and every
# flop, macro and clock cell, is held as it is, so that the repairs neither
# pad nor resize the base's own paths.
set free_nets [dict create]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    dict set free_nets $name 1
  }
}
# The base's own dont_touch marks, on the trunk and the trees, stay after the
# ECO's are lifted.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set master [$inst getMaster]
  set free [dict exists $new_names [$inst getName]]
  if {!$free && ![$master isBlock] && ![$master isSequential] && [$master getName] ne $tap_cell} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
        set free 1
      }
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    $inst setDoNotTouch 1
    lappend held_cells [$inst getName]
  }
}
puts "eco: [llength $held_nets] nets and [llength $held_cells] cells held"

# Each repair round legalizes the cells that it added or resized and routes
# again their nets and the free nets whose pins changed.
proc repair_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial]} {
      dict set pins [$net getName] [llength [$net getITerms]]
    }
  }
  return [list $masters $pins]
}
proc settle_repair {snapshot} {
  lassign $snapshot masters pins
  set block [ord::get_db_block]
  dict for {name count} $pins {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] != $count} {
      unroute $net
    }
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  detailed_placement
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        unroute $net
      }
    }
  }
  global_route -end_incremental
  return $changed
}

# Repair on global routes
# The new cones come from synthesis sized for wires by fanout. They are
# repaired for setup on the global routes first, where the repair can buffer
# and rebuild them, and routed after.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "eco: global routes %s setup wns %.1f ps, hold wns %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
set snapshot [repair_snapshot]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin_route
set changed [settle_repair $snapshot]
puts "eco: repair on global routes changed [llength $changed] cells"

detailed_route -output_drc $flow_dir/reports/eco_drc.rpt \
  -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1
write_checkpoint 14_eco_routed

# Repair on extracted wires
proc extract_wires {label} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::flow_dir/reports/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/reports/eco.spef
  }
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup wns %.1f ps, hold wns %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
extract_wires routed

set snapshot [repair_snapshot]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin_route
repair_timing -hold -hold_margin $hold_margin_eco
set changed [settle_repair $snapshot]
puts "eco: repair on extracted wires changed [llength $changed] cells"
if {[llength $changed] > 0} {
  detailed_route -output_drc $flow_dir/reports/eco_repair_drc.rpt \
    -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1
}

# The holds are lifted and the base's cells are placed again as they were.
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach name $held_cells {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $placed_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_supplies legal
check_endpoints $flow_dir/reports/eco_endpoints_repaired.rpt
write_checkpoint 14_eco_unfilled

# Counts against the base
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $master_before $name]} {
    incr added
    continue
  }
  if {[dict get $master_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $location_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
set cone_resized 0
set cone_kept 0
foreach cell $cells {
  lassign $cell name master_name
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    incr cone_kept
    if {[[$inst getMaster] getName] ne $master_name} {
      incr cone_resized
    }
  }
}
set kept [expr {[llength [$block getInsts]] - $added}]
set summary [list \
  "eco: cells added $added ($cone_kept of the cones' [llength $cells], [expr {$added - $cone_kept}] by the repairs)" \
  "eco: base cells removed [expr {[dict size $master_before] - $kept}], resized $resized, moved $moved" \
  "eco: cone cells resized by the repairs $cone_resized" \
  "eco: nets rerouted [dict size $rerouted]"]
set stream [open $flow_dir/reports/eco_counts.txt w]
foreach line $summary {
  puts $line
  puts $stream $line
}
close $stream

# Antennas
set antenna_violations [check_antennas -report_file $flow_dir/reports/eco_antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $flow_dir/reports/eco_antenna.rpt"
}

# Fill
filler_placement $filler_cells
global_connect
check_placement -report_file_name $flow_dir/reports/eco_fill_legality.rpt
check_supplies legal

# Design rule check of the routed layout
drt::check_drc -output_file $flow_dir/reports/eco_final_drc.rpt
set markers 0
set stream [open $flow_dir/reports/eco_final_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $stream
puts "design rule markers: $markers"

# A name that an instance shares with a net makes the netlist unreadable
# to other tools.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] nets share their name with an instance: [lrange $clashes 0 9]"
}

# Final database, as the finish stage writes the base's
set final_dir $flow_dir/final
file mkdir $final_dir
write_db $final_dir/$::env(TOP).odb
write_def $final_dir/$::env(TOP).def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $final_dir/$::env(TOP).v
write_checkpoint 14_eco

extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$::env(TOP).spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$::env(TOP).spef
}
report_stage eco
