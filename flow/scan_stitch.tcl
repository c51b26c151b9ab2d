# Scan stitch: ten chains by clock domain and location

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_place_global
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock domains. A flop belongs to the root whose clock reaches its CLK pin
# through buffers, the test clock muxes and the clock gates. scan_clk is left
# out, since it reaches every domain through the muxes.
set domain [dict create]
foreach root $scan_clock_roots {
  set nets [list [[$block findBTerm $root] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin eq "CLK"} {
          dict lappend domain [$inst getName] $root
        }
      } elseif {[is_clock_gate $inst]} {
        if {$pin eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

set flops [dict create]
foreach root $scan_clock_roots {
  dict set flops $root {}
}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "scan flop $name is reached by no clock root"
  }
  set roots [lsort -unique [dict get $domain $name]]
  if {[llength $roots] != 1} {
    error "scan flop $name is reached by several roots: $roots"
  }
  dict lappend flops [lindex $roots 0] $inst
}

# The first stage of a synchronizer takes its D from outside its own
# synchronizer instance. No chain may end on one, because its capture in shift
# mode would be asynchronous to the next stage's view.
proc first_sync_stage {inst} {
  set name [$inst getName]
  if {![regexp {^(.*u_sync_[^/]*/)} [string map {\\ ""} $name] -> prefix]} {
    return 0
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 1
  }
  return [expr {![string match "$prefix*" [string map {\\ ""} [[$driver getInst] getName]]]}]
}

# Order within a chain: bands of rows, west to east and back, from the south
# edge where the scan pins are.
set band_height 10.0
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [micron [$box xCenter]]
    set y [micron [$box yCenter]]
    set band [expr {int($y / $::band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  # lsort is stable, so sorting by band after the position keeps the order within a band
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  set insts {}
  foreach item $ordered {
    lappend insts [lindex $item 2]
  }
  return $insts
}

# clk_core flops are split into equal vertical stripes west to east, one
# chain each, and each other domain makes one chain.
set chains [dict create]
set core_flops {}
foreach inst [dict get $flops clk_core] {
  lappend core_flops [list [micron [[$inst getBBox] xCenter]] $inst]
}
set core_flops [lsort -real -index 0 $core_flops]
set core_count [llength $scan_chains_core]
set total [llength $core_flops]
for {set index 0} {$index < $core_count} {incr index} {
  set first [expr {$index * $total / $core_count}]
  set last [expr {($index + 1) * $total / $core_count - 1}]
  set stripe {}
  foreach item [lrange $core_flops $first $last] {
    lappend stripe [lindex $item 1]
  }
  dict set chains [lindex $scan_chains_core $index] [list clk_core [serpentine $stripe]]
}
dict set chains [lindex $scan_chains_dfe 0] [list clk_dfe [serpentine [dict get $flops clk_dfe]]]
dict set chains [lindex $scan_chains_cfg 0] [list clk_cfg [serpentine [dict get $flops clk_cfg]]]

# A chain that would end on a first synchronizer stage ends one flop earlier.
dict for {chain entry} $chains {
  lassign $entry root insts
  set length [llength $insts]
  if {$length == 0} {
    error "scan chain $chain ($root) has no flops"
  }
  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    if {![first_sync_stage [lindex $insts $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain $chain holds only first synchronizer stages"
  }
  set insts [concat [lrange $insts 0 $index-1] [lrange $insts $index+1 end] [list [lindex $insts $index]]]
  dict set chains $chain [list $root $insts]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ ""} [$inst getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. Its tie cell and any buffers behind it
# are removed once the port moves to the last flop of its chain.
proc release_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} $master]} {
      error "scan output $name is driven by $master ([$driver getName]), not by a tie"
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set chain_file [open $flow_dir/5_scan_stitch.chains w]
puts $chain_file "# chain domain length flops..."
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] root insts
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  release_port "scan_out\[$chain\]"
  [[ord::get_db_block] findBTerm "scan_out\[$chain\]"] connect $previous
  set names {}
  foreach inst $insts {
    lappend names [string map {\\ ""} [$inst getName]]
  }
  puts $chain_file "$chain $root [llength $insts] [join $names { }]"
  puts [format "scan chain %d: %s, %d flops" $chain $root [llength $insts]]
}
close $chain_file

# The new scan nets get buffers where they need them.
estimate_parasitics -placement
repair_design {*}$repair_design_args
global_connect

check_supplies
check_endpoints $flow_dir/reports/scan_stitch_endpoints.rpt
report_timing_summary scan_stitch
write_checkpoint 5_scan_stitch
write_verilog -remove_cells [list $tap_cell] $flow_dir/5_scan_stitch.v

# The equivalence check compares against the RTL, whose scan outputs are tied
# low, so its copy of the netlist has no scan outputs.
foreach chain [dict keys $chains] {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells [list $tap_cell] $flow_dir/5_scan_stitch_equivalence.v
