# Hold delay on the short branches of input port paths
#
# Hold repair puts its buffers next to the pin that misses, and on a port whose
# paths fan out and meet again that is often a point that the port's longest
# path shares. corr_ready then paid two hold buffers at its input and two at
# u_corr_out/corr_valid's D pin on its setup path, although only a short branch
# needed them. Here each hold buffer on a port path under the port margin is
# taken out, and the hold that is then missed goes back on the latest pin of
# the short path that has setup slack to spare.
# Sourced after hold repair inside an incremental global route, by
# flow/route_global.tcl before detailed routing and by flow/hold_eco.tcl on the
# routed layout, which set port_hold_hold_scenes and port_hold_margin.

proc port_hold_ends {} {
  return [find_timing_paths -path_delay max -scenes $::port_hold_setup_scene -from [all_inputs -no_clocks] \
    -slack_max $::port_hold_setup_floor -group_path_count 1000000 -endpoint_path_count 1]
}

proc is_hold_buffer {inst} {
  set cell [get_cells -quiet $inst]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[string match hold* [get_name $cell]] && [get_property [get_lib_cells -of_objects $cell] is_buffer]}]
}

# Hold buffers on the port paths under the margin
set taken {}
foreach end [port_hold_ends] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[is_hold_buffer $inst] && [lsearch -exact $taken $inst] < 0} {
      lappend taken $inst
    }
  }
}
set ends_before [llength [port_hold_ends]]
puts [format "port hold: %d port endpoints under %.1f ps, %d hold buffers on their paths" \
  $ends_before $port_hold_setup_floor [llength $taken]]

# remove_buffers with no argument would take out every buffer, the clock trees too.
# On a routed layout the net that stays after a removal is routed again.
set taken_nets {}
foreach inst $taken {
  foreach iterm [[[ord::get_db_block] findInst [string map {/ \\/} $inst]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend taken_nets [$net getName]
    }
  }
}
if {[llength $taken] > 0} {
  remove_buffers {*}$taken
}
foreach name $taken_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Put the hold back, one buffer at a time, on the latest load pin of each
# missing path whose setup slack takes the buffer and keeps the margin.
set added 0
for {set round 0} {$round < $port_hold_rounds} {incr round} {
  set misses [find_timing_paths -path_delay min -scenes $port_hold_hold_scenes -slack_max $port_hold_margin \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $misses] == 0} {
    break
  }
  set done {}
  foreach end $misses {
    set points [lreverse [get_property $end points]]
    set chosen ""
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack >= $port_hold_setup_floor + $port_hold_buffer_delay} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      error "port hold: no pin on the hold path to [get_full_name [get_property $end endpoint]] has setup slack for a buffer"
    }
    set name [get_full_name $chosen]
    if {[lsearch -exact $done $name] >= 0} {
      continue
    }
    lappend done $name
    incr added
    insert_buffer -buffer_cell $port_hold_buffer -load_pins [list $name] \
      -buffer_name port_hold_$added -net_name port_hold_net_$added
  }
}

set misses [find_timing_paths -path_delay min -scenes $port_hold_hold_scenes -slack_max $port_hold_margin \
  -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $misses] > 0} {
  error "port hold: [llength $misses] endpoints still under the $port_hold_margin ps hold margin after $port_hold_rounds rounds"
}
puts [format "port hold: %d buffers back on short branches; port endpoints under %.1f ps: %d before, %d after, worst %.1f ps" \
  $added $port_hold_setup_floor $ends_before [llength [port_hold_ends]] \
  [worst_slack -max -scene $port_hold_setup_scene]]
