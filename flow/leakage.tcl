# Leakage recovery on the routed layout: threshold voltage swap by slack

source [file join [file dirname [info script]] corners.tcl]

# Both modes in one session
# The first set_mode drops whatever the default mode holds, so the functional
# constraints are read after it, and load_corners is not used here.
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
read_db $flow_dir/13_hold_eco.odb
set clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]

# Extracted wires
# A twin of the same footprint leaves every wire in place, so one extraction
# serves the whole stage.
extract_parasitics -ext_model_file $extraction_rules
set spef $flow_dir/reports/leakage.spef
write_spef $spef
read_spef -name routed $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Shift mode on scenes of its own
set_mode shift
define_scene slow_shift -mode shift -liberty [concat $slow_libs $macro_libs] -spef routed
define_scene fast_shift -mode shift -liberty [concat $fast_libs $macro_libs] -spef routed
set func_sdc $::env(FLOW_SDC)
set ::env(FLOW_SDC) $shift_sdc
read_constraints
set_propagated_clock [all_clocks]
set ::env(FLOW_SDC) $func_sdc
set_mode func

# Margins
# Every scene is held to both, though SS binds setup and FF binds hold. Setup
# keeps a margin of its own above the routed one, because sign-off's
# extraction reads single paths up to about 10 ps apart from the flow's. Hold
# keeps the hold ECO's margin in full: a higher threshold only slows a data
# path, so the swap gives hold slack rather than taking it. Where a scene
# already lies under a margin, its own worst slack less half a ps is the floor:
# a swap in the fan-in of that path moves its slack by a few hundredths of a ps
# through the slews, which would otherwise undo every round.
set scenes {slow fast slow_shift fast_shift}
set scene_labels {slow {func SS} fast {func FF} slow_shift {shift SS} fast_shift {shift FF}}
set flavor_names {SL SLVT L LVT R RVT}

# Leakage is read from the slow libraries, so it is the SS figure, several
# times the TT figure of sign-off's power report.
proc report_flavors {stage} {
  set skipped [concat [list $::tap_cell] $::filler_cells]
  set scene [get_scenes slow]
  set counts {SL 0 L 0 R 0}
  set leakage {SL 0.0 L 0.0 R 0.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $skipped} {
      continue
    }
    if {![regexp {_(SL|L|R)$} $master -> flavor]} {
      error "no threshold flavor in $master"
    }
    dict incr counts $flavor
    set watts [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 2]
    dict set leakage $flavor [expr {[dict get $leakage $flavor] + $watts}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set cells {}
  set parts {}
  foreach flavor {SL L R} {
    set count [dict get $counts $flavor]
    lappend cells [format "%s %d (%.2f%%)" [dict get $::flavor_names $flavor] $count [expr {100.0 * $count / $total}]]
    lappend parts [format "%s %.4f" [dict get $::flavor_names $flavor] [expr {[dict get $leakage $flavor] * 1e3}]]
  }
  set power [sta::design_power $scene]
  set cell_leakage [expr {([lindex $power 2] - [lindex $power 18]) * 1e3}]
  set lines [list \
    "leakage $stage: [join $cells {, }] of $total standard cells" \
    [format "leakage %s: standard cells leak %.4f mW at SS (%s mW), memories %.4f mW" $stage \
      $cell_leakage [join $parts {, }] [expr {[lindex $power 18] * 1e3}]]]
  foreach scene $::scenes {
    lappend lines [format "leakage %s: %s setup %.1f ps, hold %.1f ps" $stage [dict get $::scene_labels $scene] \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  lappend lines [format "leakage %s: %d slew, %d capacitance and %d fanout violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  foreach line $lines {
    puts $line
    puts $::summary $line
  }
  return [expr {double([dict get $counts SL]) / $total}]
}

set summary [open $flow_dir/reports/leakage_summary.txt w]
puts $summary "# written by flow/leakage.tcl"
set slvt_share_before [report_flavors before]

# Port paths share their cycle with the level above, and sign-off reads them
# further below the flow than register paths. Each keeps the port margin, or
# its own slack before the swap less the tolerance where that is lower.
proc port_ends {scenes slack_max} {
  return [concat \
    [find_timing_paths -path_delay max -scenes $scenes -from [all_inputs -no_clocks] -slack_max $slack_max \
      -group_path_count 1000000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay max -scenes $scenes -to [all_outputs] -slack_max $slack_max \
      -group_path_count 1000000 -endpoint_path_count 1]]
}
proc port_path {end} {
  return [expr {[get_property [get_property $end startpoint] is_port] || [get_property [get_property $end endpoint] is_port]}]
}
proc end_key {end} {
  return [get_full_name [get_property $end startpoint]]>[get_full_name [get_property $end endpoint]]
}

set setup_floor $leakage_setup_margin
set hold_floor $hold_margin_eco
set floor_tolerance 0.5
foreach scene $scenes {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  if {$setup < $leakage_setup_margin} {
    set setup_floor [expr {min($setup_floor, $setup - $floor_tolerance)}]
  }
  if {$hold < $hold_margin_eco} {
    set hold_floor [expr {min($hold_floor, $hold - $floor_tolerance)}]
  }
}
if {$setup_floor < 0 || $hold_floor < 0} {
  error "13_hold_eco fails timing (setup $setup_floor ps, hold $hold_floor ps), so no swap is judged"
}
set port_floors [dict create]
foreach end [port_ends $scenes $leakage_port_setup_margin] {
  set floor [expr {min($leakage_port_setup_margin, [get_property $end slack] - $floor_tolerance)}]
  set key [end_key $end]
  if {![dict exists $port_floors $key] || $floor < [dict get $port_floors $key]} {
    dict set port_floors $key $floor
  }
}
puts [format "leakage: floors %.1f ps setup and %.1f ps hold in every scene, and %.1f ps on port paths, %d of them lower" \
  $setup_floor $hold_floor $leakage_port_setup_margin [dict size $port_floors]]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]

# Clock networks of both modes
# Every cell with a pin on a clock net keeps its master, sinks included, so
# that no clock arrival moves: trunk, taps, gates, muxes, tree and balance
# buffers, flops and memories.
set block [ord::get_db_block]
set nets {}
foreach mode {func shift} {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
}
set_mode func
set clock_cells [dict create]
set clock_nets [dict create]
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    dict set clock_cells [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# A twin must match its cell in size, pins and pin shapes, so that no wire
# has to move.
set db [ord::get_db]
set twins [dict create]
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
proc twin_master {master flavor} {
  set key [$master getName]/$flavor
  if {![dict exists $::twins $key]} {
    set twin [$::db findMaster [regsub {_(SL|L|R)$} [$master getName] _$flavor]]
    if {$twin ne "NULL" && ([$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] ||
        [pin_shapes $twin] ne [pin_shapes $master] || [get_lib_cells -quiet */[$twin getName]] eq "")} {
      puts "leakage: [$twin getName] differs from [$master getName] and is not used"
      set twin NULL
    }
    dict set ::twins $key $twin
  }
  return [dict get $::twins $key]
}

# Cells that may change
set version_prefixes {}
for {set bit 0} {$bit < $version_bits} {incr bit} {
  lappend version_prefixes [format $version_bit_instance $bit]/
}
set movable {}
set kept {clock 0 version 0 spare 0 dont_touch 0}
set clock_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell || [$master getName] in $filler_cells} {
    continue
  }
  set name [plain_name $inst]
  set reason ""
  if {[dict exists $clock_cells [$inst getName]]} {
    set reason clock
    dict set clock_masters [$inst getName] [$master getName]
  } elseif {[string match $spare_prefix* $name]} {
    set reason spare
  } elseif {[$inst isDoNotTouch]} {
    set reason dont_touch
  }
  foreach prefix $version_prefixes {
    if {[string first $prefix $name] == 0} {
      set reason version
    }
  }
  if {$reason eq ""} {
    lappend movable $inst
  } else {
    dict incr kept $reason
  }
}
puts [format "leakage: %d cells may change; %d on a clock network, %d version ties, %d spares and %d other dont_touch cells stay" \
  [llength $movable] [dict get $kept clock] [dict get $kept version] [dict get $kept spare] [dict get $kept dont_touch]]

# Worst setup slack of any path through a cell's outputs, over all scenes
proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Paths under a margin in any scene, the worst to each endpoint: what each
# lacks, the delay of each cell on it, and the net at its endpoint
proc failing_paths {} {
  set block [ord::get_db_block]
  set paths {}
  set setup_search [expr {max($::setup_floor, $::leakage_port_setup_margin)}]
  foreach {kind search} [list max $setup_search min $::hold_floor] {
    set ends [find_timing_paths -path_delay $kind -scenes $::scenes -slack_max $search \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    # The worst path to an endpoint can start at a register and hide a port
    # path to the same endpoint.
    if {$kind eq "max"} {
      set ends [concat $ends [port_ends $::scenes $::leakage_port_setup_margin]]
    }
    foreach end $ends {
      if {$kind eq "min"} {
        set floor $::hold_floor
      } elseif {[port_path $end]} {
        set floor $::leakage_port_setup_margin
        if {[dict exists $::port_floors [end_key $end]]} {
          set floor [dict get $::port_floors [end_key $end]]
        }
      } else {
        set floor $::setup_floor
      }
      if {[get_property $end slack] >= $floor} {
        continue
      }
      set cells {}
      set previous ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend cells [[sta::sta_to_db_pin $pin] getInst] [expr {abs($arrival - $previous)}]
        }
        set previous $arrival
      }
      set endpoint [get_property $end endpoint]
      if {[get_property $endpoint is_port]} {
        set net [[$block findBTerm [get_full_name $endpoint]] getNet]
      } else {
        set net [[sta::sta_to_db_pin $endpoint] getNet]
      }
      lappend paths [list [expr {$floor - [get_property $end slack]}] $cells $net]
    }
  }
  return $paths
}

# Cells that can change the timing at a net: its fan-in cone back to the
# registers and ports, and every load on the cone's nets
proc cone_cells {net} {
  set cells [dict create]
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set cells [$inst getName] $inst
      set master [$inst getMaster]
      if {[$iterm getIoType] ne "OUTPUT" || [$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cells
}

proc swap {inst flavor} {
  $inst swapMaster [twin_master [$inst getMaster] $flavor]
}

# Rounds
# Each round moves every cell whose worst slack exceeds the round's threshold
# one step up, times again, and puts back cells on the paths that fell under
# a margin. SLVT goes to LVT first, from a high threshold down, and LVT to
# RVT after, on the slack that is left, because that step saves far less a
# cell (at SS about 7 nW against 50 nW). A cell that was put back is not tried
# again at that step.
set rounds {
  SL L {160 110 80 60 45 35 25 18}
  L R {160 110 80 60 45 35 25}
}
# Putting a cell back is taken to recover this share of its delay on the
# path. Too low a share puts back more cells than needed, too high takes
# more passes.
set recovery_share 0.2
set settle_passes 6
set original [dict create]
set held [dict create]
set number 0
foreach {from to thresholds} $rounds {
  foreach threshold $thresholds {
    incr number
    set swapped [dict create]
    set candidates {}
    foreach inst $movable {
      if {![string match *_$from [[$inst getMaster] getName]] || [dict exists $held [$inst getName]/$to]} {
        continue
      }
      if {[twin_master [$inst getMaster] $to] ne "NULL" && [output_slack $inst] > $threshold} {
        lappend candidates $inst
      }
    }
    foreach inst $candidates {
      set name [$inst getName]
      if {![dict exists $original $name]} {
        dict set original $name [[$inst getMaster] getName]
      }
      swap $inst $to
      dict set swapped $name $inst
    }

    # Put back the cells of this round on each failing path, longest delay
    # first, until the path is expected to meet its margin again. A cell
    # also sets the slew on each of its outputs for every path through that
    # output, so a path can fail with none of its own cells changed. Where a
    # pass finds nothing to put back on a path, and in the last pass, every
    # cell of the round that can reach the endpoint goes back instead.
    set put_back 0
    for {set pass 1} {$pass <= $settle_passes} {incr pass} {
      set paths [failing_paths]
      if {[llength $paths] == 0} {
        break
      }
      set chosen [dict create]
      set whole 0
      foreach path [lsort -real -decreasing -index 0 $paths] {
        lassign $path deficit cells net
        set recovered 0.0
        set own {}
        foreach {inst delay} $cells {
          if {![dict exists $swapped [$inst getName]]} {
            continue
          }
          if {[dict exists $chosen [$inst getName]]} {
            set recovered [expr {$recovered + $recovery_share * $delay}]
          } else {
            lappend own [list $inst $delay]
          }
        }
        if {$pass < $settle_passes && [llength $own] > 0} {
          foreach pair [lsort -real -decreasing -index 1 $own] {
            if {$recovered > $deficit} {
              break
            }
            lassign $pair inst delay
            dict set chosen [$inst getName] $inst
            set recovered [expr {$recovered + $recovery_share * $delay}]
          }
        } elseif {$recovered <= $deficit} {
          incr whole
          dict for {name inst} [cone_cells $net] {
            if {[dict exists $swapped $name]} {
              dict set chosen $name $inst
            }
          }
        }
      }
      puts [format "leakage round %d pass %d: %d paths under a margin, worst by %.1f ps, %d cells put back, %d whole cones" \
        $number $pass [llength $paths] [tcl::mathfunc::max {*}[lmap path $paths {lindex $path 0}]] [dict size $chosen] $whole]
      if {[dict size $chosen] == 0} {
        break
      }
      dict for {name inst} $chosen {
        swap $inst $from
        dict unset swapped $name
        dict set held $name/$to 1
        incr put_back
      }
    }

    # Whatever still fails after the passes takes the whole round back.
    if {[llength [failing_paths]] > 0 || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
        [sta::max_fanout_violation_count] > $limit_violations} {
      puts "leakage round $number: still under a margin after $settle_passes passes, round taken back"
      dict for {name inst} $swapped {
        swap $inst $from
        dict set held $name/$to 1
        incr put_back
      }
      set swapped [dict create]
    }
    puts [format "leakage round %d: %s to %s above %d ps, %d kept, %d put back; func SS setup %.1f ps, func FF hold %.1f ps" \
      $number [dict get $flavor_names $from] [dict get $flavor_names $to] $threshold [dict size $swapped] $put_back \
      [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
  }
}

# Results
set changes [open $flow_dir/reports/leakage_changes.txt w]
puts $changes "# written by flow/leakage.tcl: instance, master before, master after"
set changed 0
foreach name [lsort [dict keys $original]] {
  set inst [$block findInst $name]
  set now [[$inst getMaster] getName]
  if {$now ne [dict get $original $name]} {
    puts $changes "[plain_name $inst] [dict get $original $name] $now"
    incr changed
  }
}
close $changes
puts "leakage: $changed cells changed threshold, see $flow_dir/reports/leakage_changes.txt"
set slvt_share_after [report_flavors after]
close $summary

set faults {}
foreach scene $scenes {
  set label [dict get $scene_labels $scene]
  if {[worst_slack -max -scene $scene] < $setup_floor} {
    lappend faults "$label setup under $setup_floor ps"
  }
  foreach end [port_ends $scene $leakage_port_setup_margin] {
    set floor $leakage_port_setup_margin
    if {[dict exists $port_floors [end_key $end]]} {
      set floor [dict get $port_floors [end_key $end]]
    }
    if {[get_property $end slack] < $floor} {
      lappend faults "$label setup under $floor ps on port path [end_key $end]"
    }
  }
  if {[worst_slack -min -scene $scene] < $hold_floor} {
    lappend faults "$label hold under $hold_floor ps"
  }
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > $limit_violations} {
  lappend faults "more slew, capacitance or fanout violations than before"
}
if {$slvt_share_after > $slvt_share_before} {
  lappend faults "SLVT share rose"
}
dict for {name master} $clock_masters {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "clock network cell [plain_name $inst] changed"
  }
}
foreach fault $faults {
  puts "FLOW-ERROR: leakage: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults after the threshold swap"
}

global_connect
check_supplies legal
write_checkpoint 14_leakage
