# Floorplan: outline, memories, rows, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints
check_endpoints $flow_dir/reports/floorplan_endpoints.rpt
set_dont_use $dont_use_cells

# Version bits
# Both tie cells of each pair and their nets stay as synthesis left them, for
# every later stage. Repair would otherwise hand a driving tie's loads to a
# neighbouring tie and remove it, and the version could no longer be set by a
# change of metal alone.
set block [ord::get_db_block]
for {set bit 0} {$bit < $version_bits} {incr bit} {
  foreach cell {u_tie_high u_tie_low} {
    set name [format $version_bit_instance $bit]/$cell
    set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Outline from the synthesized area. Cells and memories fill the core to the
# planned utilization, and the core is a 3:2 rectangle on the row and site grid.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {int(ceil(sqrt($core_area / $core_aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %d rows x %d sites" $cell_area $macro_area $rows $sites]

# The outline was fixed at RTL freeze, so later netlists keep it.
if {[info exists frozen_core_rows]} {
  set rows $frozen_core_rows
  set sites $frozen_core_sites
  set used [expr {($cell_area + $macro_area) / ($rows * $row_height * $sites * $site_width)}]
  puts [format "outline fixed at RTL freeze: core %d rows x %d sites, %.2f%% used" $rows $sites [expr {100.0 * $used}]]
}

set outline_width [expr {$sites * $site_width}]
set outline_height [expr {$rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$outline_width + 2 * $core_margin}] [expr {$outline_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $outline_width}] [expr {$core_margin + $outline_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set clock_entry_x [expr {$core_x0 + $core_width / 2.0}]

# Memories are found by their masters and ordered by instance name, which
# follows the carrier number.
proc memories {master} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc memory_width {master} {
  set lib_master [[ord::get_db] findMaster $master]
  return [micron [$lib_master getWidth]]
}

proc memory_height {master} {
  set lib_master [[ord::get_db] findMaster $master]
  return [micron [$lib_master getHeight]]
}

proc on_site_grid {x} {
  return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

proc above_on_site_grid {x} {
  return [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
}

proc below_on_macro_grid {y} {
  return [expr {$::core_y0 + floor(($y - $::core_y0) / $::macro_grid + 1e-6) * $::macro_grid}]
}

# The memories of a back-to-back pair obstruct M1 to M4 to their edges, so
# their facing edges need the wide-metal spacing of those layers, which the
# technology LEF gives in its spacing tables (0.072 um on M4).
set pair_gap 0.0
set wide [[[ord::get_db_block] getDieArea] dy]
foreach layer_name {M1 M2 M3 M4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [$layer findV55Spacing $wide $wide]
  }
  set pair_gap [expr {max($pair_gap, [micron $spacing])}]
}
puts [format "memory pair gap: %.3f um" $pair_gap]

# A back-to-back pair: the west memory keeps R0 with its pins on its west
# edge, and the east one is mirrored (MY) so that its pins face east. The
# memory widths are no multiple of the site, so the second one starts on the
# first site at least the pair gap past the first. Returns the east edge of
# the pair.
proc place_pair {west east x y} {
  set width [memory_width [[[[ord::get_db_block] findInst $west] getMaster] getName]]
  place_macro -macro_name $west -location [list $x $y] -orientation R0 -exact
  set east_x [above_on_site_grid [expr {$x + $width + $::pair_gap}]]
  place_macro -macro_name $east -location [list $east_x $y] -orientation MY -exact
  return [expr {$east_x + $width}]
}

# Capture row along the north edge, west of the clock entry. The free width
# goes to the pin channels: one share west of the first pair, where one pin
# column faces, and two shares between the pairs, where two columns face.
set capture [memories fakeram_256x128]
set capture_width [memory_width fakeram_256x128]
set capture_y [below_on_macro_grid [expr {$core_y1 - [memory_height fakeram_256x128]}]]
set capture_free [expr {$clock_entry_x - $trunk_gap - $core_x0 - 4 * $capture_width}]
set capture_channel [expr {$capture_free / 3.0}]
set pair_x [on_site_grid [expr {$core_x0 + $capture_channel}]]
set pair_end [place_pair [lindex $capture 0] [lindex $capture 1] $pair_x $capture_y]
set pair_x [on_site_grid [expr {$pair_end + 2 * $capture_channel}]]
place_pair [lindex $capture 2] [lindex $capture 3] $pair_x $capture_y
puts [format "capture row: channels %.1f um, top at %.2f of %.2f" $capture_channel [expr {$capture_y + [memory_height fakeram_256x128]}] $core_y1]

# Lag memories along the south edge under the energy path, in the middle
# third. The channel between the pairs takes two pin columns and the ring node
# with the cfg pins, so it is as wide as a pair.
set lag [memories fakeregfile_64x64]
set lag_width [memory_width fakeregfile_64x64]
set lag_channel [expr {2 * $lag_width + 4 * $macro_halo}]
set lag_x0 [on_site_grid [expr {$clock_entry_x - $lag_channel / 2.0 - 2 * $lag_width}]]
set ring_x0 [place_pair [lindex $lag 0] [lindex $lag 1] $lag_x0 $core_y0]
set ring_x1 [on_site_grid [expr {$ring_x0 + $lag_channel}]]
place_pair [lindex $lag 2] [lindex $lag 3] $ring_x1 $core_y0

# Prediction tables and tracking state along the north edge of the east
# third, near the ho_ pins. The prediction pair faces its pins west to the
# sequencer and east to the filter, and the tracking memory faces the filter.
set predict [memories fakeram_256x64]
set predict_width [memory_width fakeram_256x64]
set predict_y [below_on_macro_grid [expr {$core_y1 - [memory_height fakeram_256x64]}]]
set track [memories fakeram7_128x64]
set track_width [memory_width fakeram7_128x64]
set track_y [below_on_macro_grid [expr {$core_y1 - [memory_height fakeram7_128x64]}]]
set east_x0 [expr {$core_x0 + 2.0 * $core_width / 3.0}]
set east_free [expr {$core_x1 - $east_x0 - 2 * $predict_width - $track_width}]
set east_channel [expr {$east_free / 4.0}]
set predict_x [on_site_grid [expr {$east_x0 + $east_channel}]]
set predict_end [place_pair [lindex $predict 0] [lindex $predict 1] $predict_x $predict_y]
set track_x [on_site_grid [expr {$predict_end + 2 * $east_channel}]]
place_macro -macro_name [lindex $track 0] -location [list $track_x $track_y] -orientation R0 -exact

foreach inst [block_macros] {
  $inst setPlacementStatus FIRM
}
check_macros

# Rows are cut around each memory by the halo, which keeps cells out of it.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Every signal pin keeps the place and shape that it has in release 1.1's
# abstract, as the pin file lists them, so that a rebuild moves none.
set pin_entries [dict create]
set stream [open $pin_file]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 7} {
    error "pin file $pin_file: unreadable line: $line"
  }
  # supply straps, which the power grid draws
  if {[lindex $line 1] eq "grid"} {
    continue
  }
  if {[dict exists $pin_entries [lindex $line 0]]} {
    error "pin file $pin_file: repeated line: $line"
  }
  dict set pin_entries [lindex $line 0] [lrange $line 1 end]
}
close $stream

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set faults {}
foreach port $ports {
  if {![dict exists $pin_entries $port]} {
    lappend faults "port $port has no line in $pin_file"
  }
}
foreach port [dict keys $pin_entries] {
  if {$port ni $ports} {
    lappend faults "$pin_file lists $port, which the netlist does not have"
  }
}
foreach fault $faults {
  puts "FLOW-ERROR: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] mismatches between the ports and $pin_file"
}

dict for {port entry} $pin_entries {
  lassign $entry edge layer x y width height
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# place_pin takes a shape off the die edge without complaint, so each pin
# must equal its line and touch the edge that the line names. A changed
# outline fails here.
set die [[ord::get_db_block] getDieArea]
set die_edges [dict create north [$die yMax] east [$die xMax] south [$die yMin] west [$die xMin]]
set unplaced {}
set moved {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $port
    continue
  }
  if {![dict exists $pin_entries $port]} {
    continue
  }
  lassign [dict get $pin_entries $port] edge layer x y width height
  set box [$bterm getBBox]
  set edges [dict create north [$box yMax] east [$box xMax] south [$box yMin] west [$box xMin]]
  set shape [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box dx] [$box dy]]
  set listed [lmap value [list $x $y $width $height] {dbu $value}]
  if {$shape ne $listed || [dict get $edges $edge] != [dict get $die_edges $edge]} {
    lappend moved $port
  }
}
if {[llength $unplaced] > 0} {
  error "unplaced pins: $unplaced"
}
if {[llength $moved] > 0} {
  error "pins off their place in $pin_file: $moved"
}

report_design_area
write_checkpoint 1_floorplan
