# Spare cell modules on a grid over the core, and the version bits' tie pairs side by side

source [file join [file dirname [info script]] corners.tcl]

load_checkpoint 5_scan_stitch
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_step [dbu $row_height]
set site_step [dbu $site_width]

# Names in the database escape the hierarchy separator and the brackets.
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "[plain_name $inst] has no signal output"
}

proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

# Row segments
# Rows are cut around each memory and its halo, so a point on a segment is
# free row area. Segments are kept by row index, each with its orientation.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row_step}]
  dict lappend segments $index [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_count [expr {[$core dy] / $row_step}]

proc row_orient {index x} {
  foreach segment [dict get $::segments $index] {
    lassign $segment low high orient
    if {$x >= $low && $x < $high} {
      return $orient
    }
  }
  return R0
}

proc snap_site {x} {
  set x0 [[[ord::get_db_block] getCoreArea] xMin]
  return [expr {$x0 + int(round(double($x - $x0) / $::site_step)) * $::site_step}]
}

proc intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low <= $high} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# The nearest point to x within a list of intervals, or "" if there is none
proc nearest_in {intervals x} {
  set best ""
  foreach interval $intervals {
    lassign $interval low high
    set point [expr {min(max($x, $low), $high)}]
    if {$best eq "" || abs($point - $x) < abs($best - $x)} {
      set best $point
    }
  }
  return $best
}

# Spans of a row on its segments, less the spans that are taken there
proc open_spans {index taken} {
  set spans {}
  if {[dict exists $::segments $index]} {
    foreach segment [dict get $::segments $index] {
      lappend spans [lrange $segment 0 1]
    }
  }
  if {![dict exists $taken $index]} {
    return $spans
  }
  foreach cut [dict get $taken $index] {
    lassign $cut cut_low cut_high
    set pieces {}
    foreach span $spans {
      lassign $span low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend pieces $span
        continue
      }
      if {$cut_low > $low} {
        lappend pieces [list $low $cut_low]
      }
      if {$cut_high < $high} {
        lappend pieces [list $cut_high $high]
      }
    }
    set spans $pieces
  }
  return $spans
}

# Lowest row and centre x of the nearest place to a point where a block of
# the given rows and width lies wholly on open row spans, searched over the
# rows within reach
proc nearest_free {x y width rows reach taken} {
  set best {}
  set best_distance Inf
  set half [expr {$width / 2.0}]
  set core [[ord::get_db_block] getCoreArea]
  set target_row [expr {int(floor(double($y - [$core yMin]) / $::row_step - $rows / 2.0 + 0.5))}]
  set last [expr {min($::row_count - $rows, $target_row + $reach)}]
  for {set first [expr {max(0, $target_row - $reach)}]} {$first <= $last} {incr first} {
    set free {{-Inf Inf}}
    for {set index $first} {$index < $first + $rows} {incr index} {
      set free [intersect $free [open_spans $index $taken]]
    }
    set centres {}
    foreach interval $free {
      lassign $interval low high
      if {$high - $low >= $width} {
        lappend centres [list [expr {$low + $half}] [expr {$high - $half}]]
      }
    }
    set centre [nearest_in $centres $x]
    if {$centre eq ""} {
      continue
    }
    set centre_y [expr {[$core yMin] + ($first + $rows / 2.0) * $::row_step}]
    set distance [expr {hypot($centre - $x, $centre_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $first $centre]
    }
  }
  return $best
}

# Clock roots
# The clk_core spare flops go on the net that the clk_core test mux drives,
# beside the gate enable registers, so that the clock trunk stage moves them
# to a branch. The flops of another clock go on the net of that domain's test
# clock mux, where the domain's flops are and its tree is built.
proc mux_net {mux} {
  set net [[[find_instance $mux] findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "the test clock mux $mux drives no net"
  }
  return $net
}

set root_net [mux_net $trunk_mux]
set enables_on_root 0
foreach iterm [$root_net getITerms] {
  if {[regexp {^u_gate_[a-z]+/enable_q} [plain_name [$iterm getInst]]]} {
    incr enables_on_root
  }
}
if {$enables_on_root == 0} {
  error "the clk_core root net [plain_name $root_net] carries no gate enable register"
}

set domain_nets [dict create]
foreach clock $spare_domain_clocks {
  if {![dict exists $domain_muxes $clock]} {
    error "$clock has no test clock mux in the settings"
  }
  dict set domain_nets $clock [mux_net [dict get $domain_muxes $clock]/u_mux]
}

# Module contents
# Each cell gets a short kind from its master (NAND2x1 gives nand2), and the
# cells of a module are dealt into four rows of about equal width. A domain's
# cells follow on the same rows with the clock in their kind (sdfh_dfe_0).
set module_rows 4

proc deal {recipe label widths} {
  set cells {}
  foreach {master_name count} $recipe {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    if {![regexp {^([A-Z0-9]+?)x[0-9]} $master_name -> stem]} {
      error "cannot name a kind for $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set narrowest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
      lappend cells [list [string tolower $stem]${label}_$index $master $narrowest [lindex $widths $narrowest]]
      lset widths $narrowest [expr {[lindex $widths $narrowest] + [$master getWidth]}]
    }
  }
  return [list $cells $widths]
}

proc input_count {cells} {
  set count 0
  foreach cell $cells {
    foreach mterm [[lindex $cell 1] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr count
      }
    }
  }
  return $count
}

lassign [deal $spare_cells "" [lrepeat $module_rows 0]] cells row_widths
set module_width [tcl::mathfunc::max {*}$row_widths]
set tie_count [dict get $spare_cells $spare_tie_low]
set inputs [input_count $cells]
if {$tie_count == 0 || $inputs > $tie_count * $spare_tie_fanout} {
  error "$inputs spare inputs need more than $tie_count ties of $spare_tie_fanout pins"
}
puts [format "spare module: %d cells, %d inputs on %d ties, %.2f um wide in %d rows" \
  [llength $cells] $inputs $tie_count [micron $module_width] $module_rows]

# Keep-outs
# The rows are already cut around each memory and its halo. Over the height
# of a memory and its halo, the rows in front of its pin edge are kept clear
# of modules as well, to spare_pin_band from the edge. The pin edge is the
# side nearest the mean of the memory's signal pins.
set blocked [dict create]
set band [dbu $spare_pin_band]
set halo [dbu $macro_halo]
foreach inst [block_macros] {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    error "memory [plain_name $inst] has no signal pins"
  }
  if {$sum / $count < [$box xCenter]} {
    set side west
    set keep_out [list [expr {[$box xMin] - $band}] [$box xMin]]
  } else {
    set side east
    set keep_out [list [$box xMax] [expr {[$box xMax] + $band}]]
  }
  set low_row [expr {max(0, ([$box yMin] - $halo - [$core yMin]) / $row_step)}]
  set high_row [expr {min($row_count - 1, ([$box yMax] + $halo - [$core yMin] - 1) / $row_step)}]
  for {set index $low_row} {$index <= $high_row} {incr index} {
    dict lappend blocked $index $keep_out
  }
  puts [format "pin edge keep-out: %s, %s edge, x %.2f to %.2f um, rows %d to %d" [plain_name $inst] $side \
    [micron [lindex $keep_out 0]] [micron [lindex $keep_out 1]] $low_row $high_row]
}

# Module positions
# A module goes to the nearest place to its point where its rows are free
# over its width and a site either side, clear of the keep-outs and of the
# modules placed before it, and that place is then kept for it.
proc place_module {name x y} {
  set spot [nearest_free $x $y [expr {$::module_width + 2 * $::site_step}] $::module_rows 200 $::blocked]
  if {$spot eq ""} {
    error [format "no free row area for spare module %s near %.1f %.1f" $name [micron $x] [micron $y]]
  }
  lassign $spot first centre
  set x0 [snap_site [expr {round($centre - $::module_width / 2.0)}]]
  for {set index $first} {$index < $first + $::module_rows} {incr index} {
    dict lappend ::blocked $index [list [expr {$x0 - $::site_step}] [expr {$x0 + $::module_width + $::site_step}]]
  }
  set centre_x [expr {$x0 + $::module_width / 2.0}]
  set centre_y [expr {[[[ord::get_db_block] getCoreArea] yMin] + ($first + $::module_rows / 2.0) * $::row_step}]
  return [list $name $x $y $first $x0 $centre_x $centre_y]
}

# Points of the rows
# Row centres about spare_sample_step apart and the top row, each sampled at
# that step along its segments and at both ends of each, where the farthest
# cells tend to be.
set step [dbu $spare_sample_step]
set row_stride [expr {max(1, int(round(double($step) / $row_step)))}]
set sampled_rows {}
for {set index 0} {$index < $row_count} {incr index $row_stride} {
  lappend sampled_rows $index
}
if {[lindex $sampled_rows end] != $row_count - 1} {
  lappend sampled_rows [expr {$row_count - 1}]
}
set row_points {}
foreach index $sampled_rows {
  if {![dict exists $segments $index]} {
    continue
  }
  set y [expr {[$core yMin] + $index * $row_step + $row_step / 2}]
  foreach segment [dict get $segments $index] {
    lassign $segment low high
    for {set x $low} {$x < $high} {incr x $step} {
      lappend row_points $x $y
    }
    lappend row_points $high $y
  }
}

# The row point farthest from every module centre, and its distance
proc farthest_point {modules} {
  set farthest 0.0
  set point {}
  foreach {x y} $::row_points {
    set nearest Inf
    foreach module $modules {
      set dx [expr {$x - [lindex $module 5]}]
      set dy [expr {$y - [lindex $module 6]}]
      set nearest [expr {min($nearest, $dx * $dx + $dy * $dy)}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set point [list $x $y]
    }
  }
  return [list [expr {sqrt($farthest)}] {*}$point]
}

# The grid points are the centres of equal cells of the core.
set column_pitch [expr {double([$core dx]) / $spare_columns}]
set row_pitch [expr {double([$core dy]) / $spare_rows}]
set modules {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set grid_x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}]
    set grid_y [expr {round([$core yMin] + ($row + 0.5) * $row_pitch)}]
    lappend modules [place_module ${spare_prefix}${column}_${row}_ $grid_x $grid_y]
  }
}

# Added modules
# While a row point lies farther than spare_reach from every module centre, a
# module goes to the farthest such point, named spare_a0_, spare_a1_ and on.
set reach [dbu $spare_reach]
set added 0
while 1 {
  lassign [farthest_point $modules] distance x y
  if {$distance <= $reach} {
    break
  }
  if {$added == $spare_added_max} {
    error [format "a row point at %.1f %.1f is %.1f um from every spare module after %d added modules" \
      [micron $x] [micron $y] [micron $distance] $added]
  }
  puts [format "row point at %.1f %.1f is %.1f um from every module: adding ${spare_prefix}a${added}_" \
    [micron $x] [micron $y] [micron $distance]]
  lappend modules [place_module ${spare_prefix}a${added}_ $x $y]
  incr added
}
set farthest [list $distance $x $y]

# Modules of the other clocks
# The module nearest the mean position of a domain's flops also takes the
# domain's cells.
set domain_modules [dict create]
foreach clock $spare_domain_clocks {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[dict get $domain_nets $clock] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    error "$clock has no flops on its clock net"
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set nearest Inf
  foreach module $modules {
    set distance [expr {hypot($mean_x - [lindex $module 5], $mean_y - [lindex $module 6])}]
    if {$distance < $nearest} {
      set nearest $distance
      set owner [lindex $module 0]
    }
  }
  dict lappend domain_modules $owner $clock
  puts [format "%s: %d flops about %.1f %.1f, cells in module %s, %.1f um away" $clock $count \
    [micron $mean_x] [micron $mean_y] $owner [micron $nearest]]
}

# Spare cells
# Each cell stands on its row of the module at a global placement position,
# and detailed placement legalizes it among the logic. A tie takes the
# inputs of whole cells, the cell going to the tie with the most room, and
# a flop's clock pin goes on the clock net given.
proc create_cells {prefix cells first x0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set insts {}
  set ties {}
  foreach cell $cells {
    lassign $cell kind master module_row offset
    set inst [odb::dbInst_create $block $master $prefix$kind]
    set index [expr {$first + $module_row}]
    set x [expr {$x0 + $offset}]
    $inst setOrient [row_orient $index $x]
    $inst setLocation $x [expr {[$core yMin] + $index * $::row_step}]
    $inst setPlacementStatus PLACED
    lappend insts $inst
    if {[$master getName] eq $::spare_tie_low} {
      set net [odb::dbNet_create $block $prefix[string map {tielo low} $kind]]
      [signal_output $inst] connect $net
      lappend ties [list $net 0]
    }
  }
  return [list $insts $ties]
}

proc tie_cells {prefix insts ties clock_net} {
  set cells_by_inputs {}
  foreach inst $insts {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$iterm getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      } elseif {[$iterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      }
    }
    if {[llength $inputs] > 0} {
      lappend cells_by_inputs [list [llength $inputs] $inputs]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $cells_by_inputs] {
    lassign $entry count inputs
    set roomiest 0
    for {set index 1} {$index < [llength $ties]} {incr index} {
      if {[lindex $ties $index 1] < [lindex $ties $roomiest 1]} {
        set roomiest $index
      }
    }
    lassign [lindex $ties $roomiest] net used
    if {$used + $count > $::spare_tie_fanout} {
      error "spare module $prefix: no tie has room for $count more pins"
    }
    foreach iterm $inputs {
      $iterm connect $net
    }
    lset ties $roomiest 1 [expr {$used + $count}]
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  foreach tie $ties {
    [lindex $tie 0] setDoNotTouch 1
  }
  return [lmap tie $ties {lindex $tie 1}]
}

set spare_insts {}
set flop_count [dict create clk_core 0]
foreach module $modules {
  lassign $module prefix grid_x grid_y first x0 centre_x centre_y
  set groups [list [list $cells clk_core $root_net]]
  set clocks {}
  if {[dict exists $domain_modules $prefix]} {
    set clocks [dict get $domain_modules $prefix]
  }
  set widths $row_widths
  foreach clock $clocks {
    lassign [deal $spare_domain_cells _[string map {clk_ ""} $clock] $widths] extra widths
    lappend groups [list $extra $clock [dict get $domain_nets $clock]]
  }
  set loads {}
  foreach group $groups {
    lassign $group group_cells clock net
    lassign [create_cells $prefix $group_cells $first $x0] insts ties
    lappend loads {*}[tie_cells $prefix $insts $ties $net]
    lappend spare_insts {*}$insts
    foreach inst $insts {
      if {[[$inst getMaster] isSequential]} {
        dict incr flop_count $clock
      }
    }
  }
  puts [format "spare module %s: point %.1f %.1f, placed at %.1f %.1f, ties %s%s" $prefix \
    [micron $grid_x] [micron $grid_y] [micron $centre_x] [micron $centre_y] [join $loads /] \
    [expr {[llength $clocks] > 0 ? ", with cells on [join $clocks {, }]" : ""}]]
}
puts [format "spare cells: %d in %d modules (%d on the grid, %d added), flops %s" [llength $spare_insts] \
  [llength $modules] [expr {$spare_columns * $spare_rows}] $added \
  [join [lmap {clock count} $flop_count {format "%d on %s" $count $clock}] ", "]]

# Version bits
# Each pair must hold exactly one cell that drives the bit. The pair goes to
# the nearest free sites of a row at the driving cell, the open cell just east
# of it, and is fixed there (FIRM) so that no later legalization parts them.
set faults {}
set pairs {}
for {set bit 0} {$bit < $version_bits} {incr bit} {
  set base [format $version_bit_instance $bit]
  set driving {}
  set open {}
  foreach cell {u_tie_high u_tie_low} {
    set inst [$block findInst [db_name $base/$cell]]
    if {$inst eq "NULL"} {
      lappend faults "version bit $bit: no instance $base/$cell"
      continue
    }
    if {[load_count [[signal_output $inst] getNet]] > 0} {
      lappend driving $inst
    } else {
      lappend open $inst
    }
  }
  if {[llength $driving] + [llength $open] != 2} {
    continue
  }
  if {[llength $driving] != 1} {
    lappend faults "version bit $bit: [llength $driving] of its two tie cells drive a net with loads"
    continue
  }
  lappend pairs [list $bit [lindex $driving 0] [lindex $open 0]]
}
foreach fault $faults {
  puts "FLOW-ERROR: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in the version bits' tie pairs"
}

# Fixed cells (taps, end caps) and the pairs already placed take their sites.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [expr {([$box yMin] - [$core yMin]) / $row_step}] [list [$box xMin] [$box xMax]]
  }
}
foreach pair $pairs {
  lassign $pair bit driving open
  set width [expr {[[$driving getMaster] getWidth] + [[$open getMaster] getWidth]}]
  set box [$driving getBBox]
  set spot [nearest_free [$box xCenter] [$box yCenter] $width 1 40 $taken]
  if {$spot eq ""} {
    error "version bit $bit: no free sites near [plain_name $driving]"
  }
  lassign $spot index centre
  set x [snap_site [expr {round($centre - $width / 2.0)}]]
  set y [expr {[$core yMin] + $index * $row_step}]
  set x_open [expr {$x + [[$driving getMaster] getWidth]}]
  foreach {inst at} [list $driving $x $open $x_open] {
    $inst setOrient [row_orient $index $at]
    $inst setLocation $at $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set net [[signal_output $inst] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  dict lappend taken $index [list $x [expr {$x + $width}]]
  puts [format "version bit %2d: %s drives, %s beside it at %.3f %.3f" $bit \
    [[$driving getMaster] getName] [[$open getMaster] getName] [micron $x] [micron $y]]
}

# Report
lassign $farthest distance x y
set reach_line [format "largest distance from a row point to the nearest module centre: %.1f um at %.1f %.1f (%.1f um sample grid)" \
  [micron $distance] [micron $x] [micron $y] $spare_sample_step]
set report [open $flow_dir/reports/spares.txt w]
puts $report [format "Spare modules of 6_spares: %d modules (%d by %d on the grid, %d added), %d cells" [llength $modules] \
  $spare_columns $spare_rows $added [llength $spare_insts]]
puts $report [format "grid pitch %.2f um across, %.2f um up; pin edge keep-out %.1f um" \
  [micron $column_pitch] [micron $row_pitch] $spare_pin_band]
puts $report ""
puts $report [format "%-12s %9s %9s %9s %9s %8s  %s" module point_x point_y centre_x centre_y moved "other clocks"]
foreach module $modules {
  lassign $module prefix point_x point_y first x0 centre_x centre_y
  set clocks [expr {[dict exists $domain_modules $prefix] ? [dict get $domain_modules $prefix] : ""}]
  puts $report [format "%-12s %9.2f %9.2f %9.2f %9.2f %8.2f  %s" $prefix [micron $point_x] [micron $point_y] \
    [micron $centre_x] [micron $centre_y] [micron [expr {hypot($centre_x - $point_x, $centre_y - $point_y)}]] $clocks]
}
puts $report ""
puts $report "spare flops: [join [lmap {clock count} $flop_count {format "%d on %s" $count $clock}] {, }]"
puts $report $reach_line
close $report
puts $reach_line

estimate_parasitics -placement
global_connect
check_supplies
check_endpoints $flow_dir/reports/spares_endpoints.rpt
report_timing_summary spares
write_checkpoint 6_spares
