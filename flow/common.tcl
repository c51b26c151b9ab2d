# Shared loading, checkpoint and check procedures of the flow stages

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Options that only the router in use takes come from its tool binding.
set repair_design_args [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : {}}]

proc read_libraries {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc load_checkpoint {name} {
  read_libraries
  read_db $::flow_dir/$name.odb
  read_constraints
}

proc write_checkpoint {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# Every object query of the SDC must find something: a name that matches
# nothing only warns in the timer and would silently drop its constraint.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {[llength $found] == 0} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
      puts "FLOW-ERROR: SDC query matches nothing: $miss"
    }
    error "[llength $::sdc_misses] SDC queries match nothing"
  }

  source $::platform_dir/setRC.tcl
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Macros lie inside the core, on the macro grid, in R0 or MY, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [dbu $::macro_grid]
  set faults {}
  set boxes {}
  foreach inst [block_macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set dx [expr {[$box xMin] - [$core xMin]}]
    set dy [expr {[$box yMin] - [$core yMin]}]
    if {$dx % [dbu $::site_width] != 0 || $dy % $grid != 0} {
      lappend faults "$name at ([micron [$box xMin]], [micron [$box yMin]]) is off the site and macro grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach fault $faults {
    puts "FLOW-ERROR: illegal macro: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] illegal macro placements"
  }
  puts "macros legal: [expr {[llength $boxes] / 2}]"
}

# Every supply pin of every instance is on its net, and each net's grid is one
# piece. Until the cells are legal on their rows only the straps, rails and
# memories are judged (placed), and then every cell on them (legal).
proc check_supplies {{cells placed}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? $::power_net : $::ground_net}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "FLOW-ERROR: unconnected supply pin: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] unconnected supply pins"
  }
  set grid_args {}
  if {$cells ne "legal"} {
    set grid_args -floorplanning
  }
  foreach net [list $::power_net $::ground_net] {
    check_power_grid -net $net {*}$grid_args -error_file $::flow_dir/reports/grid_$net.rpt
  }
}

# Every timing endpoint is constrained and every register clocked. Scan
# inputs left open between the swap and the stitch are no endpoints.
proc check_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set faults {}
  set section ""
  foreach line $lines {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb what]} {
      set section $what
      continue
    }
    set pin [string trim $line]
    if {$pin eq ""} {
      continue
    }
    if {[regexp {unconstrained endpoint} $section]} {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        continue
      }
    }
    lappend faults "$section: $pin"
  }
  foreach fault [lrange $faults 0 49] {
    puts "FLOW-ERROR: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] unconstrained endpoints or unclocked registers, see $report"
  }
}

proc report_timing_summary {stage} {
  set report $::flow_dir/reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} > $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set area [rsz::design_area]
  set summary [format "%s: worst setup slack %.1f ps, tns %.1f ps, area %.1f um2" $stage $wns $tns [expr {$area * 1e12}]]
  puts $summary
  set stream [open $::flow_dir/reports/${stage}_summary.txt w]
  puts $stream $summary
  close $stream
}
