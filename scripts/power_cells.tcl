# Clock role, clock region and SS setup slack of every instance of a routed layout

source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(POWER_DATABASE)
set spef $::env(POWER_SPEF)
set out_file $::env(POWER_CELLS)
set clock_ports {clk_core clk_dfe clk_cfg scan_clk}

# slow corner, func mode, as sign-off times setup
read_libraries
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# Clock networks
# Walk from each clock port through every cell that is not a register. The
# cells passed are the clock network, and each register or memory clock pin
# reached is a sink, with the region gate above it or the ungated branch that
# it hangs on. clk_core goes first, so a flop that scan_clk also reaches keeps
# its functional clock.
set roles [dict create]
set clock_of [dict create]
set region_of [dict create]
set gated_of [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set stack [list [list [$bterm getNet] "" ""]]
  set seen [dict create]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net region gated
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$gated eq "" && [regexp {^clock_branch_([a-z]+)$} [plain_name $net] -> branch]} {
      set region $branch
      set gated 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [plain_name $inst]
      if {[is_clock_gate $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          error "$port reaches [plain_name $iterm], which is no clock gate's clock pin"
        }
        set below_region $region
        set below_gated $gated
        if {[regexp {^u_gate_([a-z]+)/} $name -> gate_region]} {
          set below_region $gate_region
          set below_gated 1
          if {$gate_region ni $trunk_regions} {
            error "clock gate $name belongs to no region of the trunk plan"
          }
          dict set roles $name gate
        } else {
          dict set roles $name leaf_gate
        }
        if {![dict exists $clock_of $name]} {
          dict set clock_of $name $port
          dict set region_of $name $below_region
          dict set gated_of $name $below_gated
        }
        lappend stack [list [[$inst findITerm GCLK] getNet] $below_region $below_gated]
      } elseif {[$master isBlock] || [$master isSequential]} {
        if {![dict exists $clock_of $name]} {
          dict set clock_of $name $port
          dict set region_of $name $region
          dict set gated_of $name $gated
          dict set roles $name sink
        }
      } else {
        if {![dict exists $roles $name]} {
          dict set clock_of $name $port
          dict set region_of $name $region
          dict set gated_of $name $gated
          if {[string match u_clkmux_* $name]} {
            dict set roles $name mux
          } elseif {[string match clkbuf_* $name]} {
            dict set roles $name tree
          } elseif {[string match balance_* $name]} {
            dict set roles $name balance
          } elseif {[string match clock_* $name]} {
            dict set roles $name trunk
          } else {
            dict set roles $name other
          }
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend stack [list [$output getNet] $region $gated]
          }
        }
      }
    }
  }
}

# The select inverter of each test clock mux sits on test_mode and not on a
# clock net, but it belongs to the mux.
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match u_clkmux_*/* $name] && ![dict exists $roles $name]} {
    dict set roles $name mux
  }
}
set sinks [llength [lsearch -all [dict values $roles] sink]]
puts [format "clock network: %d cells, %d sinks" [expr {[dict size $roles] - $sinks}] $sinks]

# Unit that a top-level cell drives
# Hold, repair and port buffers and the top module's own gates have no unit of
# their own. Each takes the unit of the nearest cell that its outputs reach,
# through other top-level cells, or the port that it drives.
proc driven_unit {inst} {
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue] > 0 && [dict size $seen] < 200} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$current getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set other [$load getInst]
        set name [plain_name $other]
        if {[string first / $name] >= 0} {
          return [lindex [split $name /] 0]
        }
        if {![dict exists $seen [$other getName]]} {
          dict set seen [$other getName] 1
          lappend queue $other
        }
      }
    }
  }
  return ""
}

# Timing with extracted parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef
puts "parasitics [file normalize $spef]"

# A driver without parasitics counts only where its net has a load. Spare
# cells and unused full adder outputs drive nets that go nowhere.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set open_drivers 0
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "unparsed annotation line: $line"
  }
  set loads 0
  if {[$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT"} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    incr missing
    puts "no parasitics: $pin"
  } else {
    incr open_drivers
  }
}
puts "drivers without parasitics: $missing with loads, $open_drivers without"
if {$missing > 0} {
  error "$missing drivers with loads have no parasitics from $spef"
}
puts [format "worst setup slack %.1f ps" [worst_slack -max]]

# Worst setup slack through each SLVT cell's outputs, clock network excepted
set stream [open $out_file w]
puts $stream [join {instance master role clock region gated slack_ps driven_unit} \t]
set timed 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [$inst getMaster]
  set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : ""}]
  set clock ""
  set region ""
  set gated ""
  if {[dict exists $clock_of $name]} {
    set clock [dict get $clock_of $name]
    set region [dict get $region_of $name]
    set gated [dict get $gated_of $name]
  }
  set slack ""
  if {[string match *_SL [$master getName]] && ($role eq "" || $role eq "sink")} {
    set worst Inf
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      incr outputs
      set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set worst [expr {min($worst, $value)}]
      }
    }
    # no path: a constant, a spare or an output that goes nowhere
    if {$outputs > 0} {
      incr timed
      set slack [expr {$worst == Inf ? "none" : [format %.2f $worst]}]
    }
  }
  set driven ""
  if {$role eq "" && [string first / $name] < 0 && ![$master isBlock]} {
    set driven [driven_unit $inst]
  }
  puts $stream [join [list $name [$master getName] $role $clock $region $gated $slack $driven] \t]
}
close $stream
puts "SLVT cells timed: $timed"
puts "POWER CELLS DONE [file normalize $out_file]"
