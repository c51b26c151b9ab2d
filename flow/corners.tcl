# Two-corner loading, instance names and clock measurement for the stages after placement

source [file join [file dirname [info script]] common.tcl]

# The memories have a typical view only, which serves both corners under the
# SDC's own derate.
proc load_corners {name {tree_built 1}} {
  define_corners slow fast
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $::flow_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Names in the database escape the hierarchy separator.
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Clock pins of the flops and memories below a net, through buffers,
# inverters and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Late arrival of the rising clock edge at each pin, derates included.
proc clock_arrivals {iterms clock corner} {
  set times {}
  foreach iterm $iterms {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 [$iterm getName]]
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
      error "no $clock arrival at [$iterm getName]"
    }
    lappend times $late
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of each region, gated and free-running, and of the other domains
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach region $::trunk_regions {
    set gate [find_instance u_gate_$region/u_icg]
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    lappend sinks {*}[clock_sinks [$block findNet clock_branch_$region]]
    dict set groups $region [list clk_core $sinks]
  }
  foreach {port mux} $::domain_muxes {
    dict set groups $port [list $port [clock_sinks [[[find_instance $mux/u_mux] findITerm Y] getNet]]]
  }
  return $groups
}

# Timing and clock summary of a stage at both corners
proc report_stage {stage} {
  set report $::flow_dir/reports/${stage}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap input_pins fanout} > $report
  report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap input_pins fanout} >> $report
  report_checks -path_delay min -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  lappend lines [format "%s: area %.1f um2" $stage [expr {[rsz::design_area] * 1e12}]]

  set clocks [open $::flow_dir/reports/${stage}_clocks.txt w]
  puts $clocks [format "%-8s %-8s %6s %8s %8s %8s %8s %8s %8s" group clock sinks slow_min slow_max slow_mean fast_min fast_max fast_mean]
  set extremes [dict create]
  dict for {group entry} [clock_groups] {
    lassign $entry clock sinks
    set row [format "%-8s %-8s %6d" $group $clock [llength $sinks]]
    foreach corner {slow fast} {
      set times [clock_arrivals $sinks $clock $corner]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      append row [format " %8.1f %8.1f %8.1f" $low $high [mean $times]]
      if {[dict exists $extremes $clock $corner]} {
        lassign [dict get $extremes $clock $corner] least most
        set low [expr {min($low, $least)}]
        set high [expr {max($high, $most)}]
      }
      dict set extremes $clock $corner [list $low $high]
    }
    puts $clocks $row
  }
  close $clocks
  dict for {clock corners} $extremes {
    dict for {corner range} $corners {
      lassign $range low high
      lappend lines [format "%s: %s %s insertion %.1f to %.1f ps, skew %.1f ps" $stage $clock $corner $low $high [expr {$high - $low}]]
    }
  }

  set stream [open $::flow_dir/reports/${stage}_summary.txt w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}
