# clk_core insertion, skew, gating, gate enable slack and SLVT share of a layout at one corner

source [file join [file dirname [info script]] .. flow common.tcl]

# limits of the Landerneau-BSYNC requirements, Targets
set insertion_max 350.0
set skew_max 80.0
set enable_slack_min 0.0
set gated_share_min 0.85
set slvt_share_max 0.35
# the releases' own SLVT target from release 2.1 on, which scripts/release_targets.py also holds
set slvt_share_release_max 0.11

# A clock net that drives more pins than this has no tree below it.
set tree_fanout_max 64

set corner $::env(CORNER)
set database $::env(CLOCK_DB)
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir

set faults {}
proc fault {message} {
  lappend ::faults $message
  if {[llength $::faults] <= 20} {
    puts "FAIL: $message"
  }
}

# Libraries of the corner
# The memories have a typical view only, which serves every corner.
set corner_names {ss SS tt TT ff FF}
if {![dict exists $corner_names $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corner_names]"
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  set lib [string map [list _SS_ _[dict get $corner_names $corner]_] $lib]
  if {![file exists $lib]} {
    error "no library $lib"
  }
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

if {![file exists $database]} {
  error "no database $database"
}
switch [file extension $database] {
  .odb { read_db $database }
  .def { read_def $database }
  default { error "cannot read $database, expected .odb or .def" }
}
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# clk_core network
# Walk from the port through the mux, buffers and gates. Each sink is a flop or
# memory clock pin with the region gate above it, if any, the ungated branch
# that it hangs on, if any, and its leaf gate below the region gate, if any.
set sinks {}
set gates {}
set leaf_gates {}
set clock_nets {}
set widest 0
set widest_net ""
set stack [list [list [[$block findBTerm clk_core] getNet] "" "" ""]]
set seen [dict create]
while {[llength $stack] > 0} {
  lassign [lindex $stack end] net gate branch leaf_gate
  set stack [lrange $stack 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  regexp {^clock_branch_([a-z]+)$} [plain_name $net] -> branch
  lappend clock_nets $net
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        fault "clk_core reaches [plain_name $iterm], which is no clock pin"
        continue
      }
      if {$gate eq ""} {
        lappend gates $inst
        lappend stack [list [[$inst findITerm GCLK] getNet] $inst "" ""]
      } elseif {$leaf_gate eq ""} {
        lappend leaf_gates [list $inst $gate]
        lappend stack [list [[$inst findITerm GCLK] getNet] $gate "" $inst]
      } else {
        fault "[plain_name $inst] lies below two clock gates"
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend sinks [list $iterm $gate $branch $leaf_gate]
    } else {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] $gate $branch $leaf_gate]
        }
      }
    }
  }
  if {$loads > $widest} {
    set widest $loads
    set widest_net [plain_name $net]
  }
}
set tree_built [expr {$widest <= $tree_fanout_max}]
puts [format "clk_core network: %d nets, %d region gates, %d leaf gates, %d sinks, widest net %s with %d loads" \
  [llength $clock_nets] [llength $gates] [llength $leaf_gates] [llength $sinks] $widest_net $widest]
if {!$tree_built} {
  fault "no clock tree: $widest_net drives $widest pins"
}

# Timing view
set ::clock_tree_built $tree_built
read_constraints
set_propagated_clock [all_clocks]

# Parasitics, extracted where the clock nets are routed
set routed 1
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} {
    set routed 0
  }
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "parasitics from [file tail $::env(SPEF_FILE)]"
} elseif {$routed} {
  # The extraction reaches timing through a SPEF file, as in the flow's final report.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$corner.spef
  read_spef $out_dir/$corner.spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
  fault "the clock nets are not routed, so the parasitics are only estimated"
}
puts "[file tail $database] at $corner with $parasitics"

# Every clock net and gate enable net carries parasitics.
set measured_nets $clock_nets
foreach gate [concat $gates [lmap entry $leaf_gates {lindex $entry 0}]] {
  lappend measured_nets [[$gate findITerm ENA] getNet]
}
set drivers [dict create clk_core [plain_name [[$block findBTerm clk_core] getNet]]]
foreach net $measured_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set drivers [string map {\\ ""} [get_full_name [sta::db_to_sta_pin $driver]]] [plain_name $net]
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  set pin [string map {\\ ""} [string trim $line]]
  if {$pin eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $pin]} {
    continue
  }
  if {[dict exists $drivers $pin]} {
    fault "net [dict get $drivers $pin] has no parasitics"
  }
}

# Region of each sink
# Gated sinks belong to their gate's region. The free-running flops belong to
# the region whose ungated branch the trunk plan gives them, and a spare flop
# to the region of the branch that it hangs on.
set gate_regions [dict create]
foreach gate $gates {
  set region ""
  if {![regexp {^u_gate_([a-z]+)/} [plain_name $gate] -> region] || $region ni $trunk_regions} {
    fault "clock gate [plain_name $gate] belongs to no region"
    set region ""
  }
  dict set gate_regions $gate $region
}

# Leaf gates below the region gates: each memory clock pin has one of its own in
# its wrapper (u_clock_gate, or u_read_clock_gate and u_write_clock_gate of a
# register file), which clocks that pin alone, and the sequencer's pipeline
# has one (u_seq/u_load_clock_gate) that clocks flops only.
set memory_gate_pattern {^u_[a-z]+(_[0-9])?/u_(read_|write_)?clock_gate/u_icg$}
set flop_gate_pattern {^u_seq/u_load_clock_gate/u_icg$}
set leaf_gate_pins [dict create]
foreach entry $leaf_gates {
  lassign $entry leaf_gate gate
  set name [plain_name $leaf_gate]
  if {![regexp $memory_gate_pattern $name] && ![regexp $flop_gate_pattern $name]} {
    fault "clock gate $name below [plain_name $gate] is no leaf gate of the plan"
  }
  dict set leaf_gate_pins $name [list 0 0]
}
foreach sink $sinks {
  lassign $sink iterm gate branch leaf_gate
  set memory [[[$iterm getInst] getMaster] isBlock]
  set inst_name [plain_name [$iterm getInst]]
  if {$memory && $leaf_gate eq ""} {
    fault "memory clock pin $inst_name/[[$iterm getMTerm] getName] has no memory gate"
    continue
  }
  if {$leaf_gate eq ""} {
    continue
  }
  set gate_name [plain_name $leaf_gate]
  lassign [dict get $leaf_gate_pins $gate_name] memory_pins flops
  if {$memory} {
    incr memory_pins
    if {![regexp $memory_gate_pattern $gate_name]
        || "[file dirname [file dirname $gate_name]]/u_ram" ne $inst_name} {
      fault "leaf gate $gate_name clocks $inst_name, a memory of another wrapper"
    }
  } else {
    incr flops
    if {![regexp $flop_gate_pattern $gate_name]} {
      fault "flop $inst_name hangs on memory gate $gate_name"
    }
  }
  dict set leaf_gate_pins $gate_name [list $memory_pins $flops]
}
dict for {gate_name counts} $leaf_gate_pins {
  lassign $counts memory_pins flops
  if {[regexp $memory_gate_pattern $gate_name] && ($memory_pins != 1 || $flops != 0)} {
    fault "memory gate $gate_name clocks $memory_pins memory pins and $flops flops, expected one memory pin"
  }
  if {[regexp $flop_gate_pattern $gate_name] && ($memory_pins != 0 || $flops == 0)} {
    fault "leaf gate $gate_name clocks $memory_pins memory pins and $flops flops, expected flops only"
  }
  puts [format "leaf gate %s: %d memory pins, %d flops" $gate_name $memory_pins $flops]
}

proc free_region {name} {
  dict for {region patterns} $::trunk_free_flops {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  fault "free-running sink $name belongs to no region"
  return ""
}

# Insertion delay and skew
# The late arrival of the rising edge, from the clock's source edge with the
# port's driving cell and the constraints' derates, as timing sees it.
set register_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set regions [dict create]
foreach region $trunk_regions {
  dict set regions $region [dict create count 0 low Inf high -Inf slack Inf leaf_gates 0 leaf_slack Inf]
}
set latest -Inf
set earliest Inf
set leaf_arrivals [dict create]
set flops 0
set gated_flops 0
foreach sink $sinks {
  lassign $sink iterm gate branch leaf_gate
  set pin [sta::db_to_sta_pin $iterm]
  set name [get_full_name $pin]
  set memory [[[$iterm getInst] getMaster] isBlock]
  if {!$memory} {
    incr flops
    if {$gate ne ""} {
      incr gated_flops
    }
  }

  # Timing lists one clock pin of a memory as its register, so a memory's
  # other clock pins (the write clock of a register file) are taken as found.
  if {[dict exists $register_pins $name]} {
    dict unset register_pins $name
  } elseif {!$memory} {
    fault "$name is reached by clk_core but timing sees no register clock there"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fault "no clk_core arrival at $name"
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  set earliest [expr {min($earliest, $arrival)}]
  if {$leaf_gate ne ""} {
    dict lappend leaf_arrivals [plain_name $leaf_gate] $arrival
  }

  set inst_name [plain_name [$iterm getInst]]
  if {$gate ne ""} {
    set region [dict get $gate_regions $gate]
  } elseif {[string match $spare_prefix* $inst_name]} {
    set region $branch
    if {$region eq ""} {
      fault "spare flop $inst_name hangs on no ungated branch"
    }
  } else {
    set region [free_region $inst_name]
  }
  if {$region ne ""} {
    dict set regions $region count [expr {[dict get $regions $region count] + 1}]
    dict set regions $region low [expr {min([dict get $regions $region low], $arrival)}]
    dict set regions $region high [expr {max([dict get $regions $region high], $arrival)}]
  }
}
dict for {name unused} $register_pins {
  fault "timing clocks $name with clk_core, but the clock network does not reach it"
}
if {$flops == 0} {
  error "no clk_core flop found"
}
set skew [expr {$latest - $earliest}]
set gated_share [expr {double($gated_flops) / $flops}]

# Gate enables
# The setup slack of each gate's enable against that gate's own clock arrival
foreach gate $gates {
  set region [dict get $gate_regions $gate]
  set slack [get_property [sta::db_to_sta_pin [$gate findITerm ENA]] slack_max]
  if {$region eq ""} {
    continue
  }
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fault "the enable of [plain_name $gate] is not timed"
    continue
  }
  dict set regions $region slack [expr {min([dict get $regions $region slack], $slack)}]
}
# The setup slack of each leaf gate's enable against that gate's own clock arrival
foreach entry $leaf_gates {
  lassign $entry leaf_gate gate
  set region [dict get $gate_regions $gate]
  set slack [get_property [sta::db_to_sta_pin [$leaf_gate findITerm ENA]] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fault "the enable of [plain_name $leaf_gate] is not timed"
    continue
  }
  set arrivals [dict get $leaf_arrivals [plain_name $leaf_gate]]
  puts [format "leaf_gate/%s %s: region %s, enable slack %.1f ps, gate clock %.1f ps, sinks %.1f to %.1f ps" \
    $corner [plain_name $leaf_gate] $region $slack \
    [get_property [sta::db_to_sta_pin [$leaf_gate findITerm CLK]] arrival_max_rise] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  if {$region eq ""} {
    continue
  }
  dict set regions $region leaf_gates [expr {[dict get $regions $region leaf_gates] + 1}]
  dict set regions $region leaf_slack [expr {min([dict get $regions $region leaf_slack], $slack)}]
}
set worst_slack Inf
dict for {region entry} $regions {
  if {[dict get $entry count] == 0} {
    fault "region $region has no clk_core sink"
  }
  if {[dict get $entry slack] == Inf} {
    fault "region $region has no timed gate enable"
  } elseif {[dict get $entry slack] < $worst_slack} {
    set worst_slack [dict get $entry slack]
    set worst_gate "$region gate"
  }
  if {[dict get $entry leaf_slack] < $worst_slack} {
    set worst_slack [dict get $entry leaf_slack]
    set worst_gate "$region leaf gates'"
  }
}

# Arrival at each stage of the trunk plan, for its latency table
proc stage_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}
foreach gate $gates {
  set region [dict get $gate_regions $gate]
  set tap_net [$block findNet clock_region_$region]
  if {$region eq "" || $tap_net eq "NULL"} {
    continue
  }
  set tap [$tap_net getFirstOutput]
  set mux [[$block findInst clock_trunk_north] findITerm A]
  puts [format "stage/%s %s: trunk root %.1f ps, tap %.1f ps, gate %.1f ps, sinks %.1f to %.1f ps" $corner $region \
    [stage_arrival $mux] [stage_arrival $tap] [stage_arrival [$gate findITerm GCLK]] \
    [dict get $regions $region low] [dict get $regions $region high]]
}

# SLVT share of the standard cells that hold logic
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set logic 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set logic 1
      break
    }
  }
  if {!$logic} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {double($slvt_cells) / $cells}]

# Verdicts
proc judge {name failed text} {
  set verdict [expr {$failed ? "FAIL" : "pass"}]
  puts "$name: $text: $verdict"
  if {$failed} {
    lappend ::faults $name
  }
}
judge clock_insertion/$corner [expr {$latest > $insertion_max}] \
  [format "latest %.1f ps at %s, limit %.0f ps" $latest $latest_pin $insertion_max]
judge clock_skew/$corner [expr {$skew > $skew_max}] \
  [format "%.1f ps (%.1f to %.1f ps), limit %.0f ps" $skew $earliest $latest $skew_max]
if {$worst_slack != Inf} {
  judge enable_slack/$corner [expr {$worst_slack < $enable_slack_min}] \
    [format "worst %.1f ps at the %s enable, limit %.0f ps" $worst_slack $worst_gate $enable_slack_min]
}
judge gated_share [expr {$gated_share < $gated_share_min}] \
  [format "%.1f%% of %d clk_core flops, limit %.0f%%" [expr {100 * $gated_share}] $flops [expr {100 * $gated_share_min}]]
judge slvt_share [expr {$slvt_share > $slvt_share_max || $slvt_share > $slvt_share_release_max}] \
  [format "%.1f%% of %d cells, limit %.0f%% (requirements) and %.0f%% (release target)" [expr {100 * $slvt_share}] \
    $cells [expr {100 * $slvt_share_max}] [expr {100 * $slvt_share_release_max}]]

# Figures by region, for the hand-off table
set stream [open $out_dir/$corner.csv w]
puts $stream "# Generated by scripts/clock_report.tcl: [file tail $database] at $corner with $parasitics"
puts $stream "region,sinks,insertion_min_ps,insertion_max_ps,enable_slack_ps,leaf_gates,leaf_enable_slack_ps"
dict for {region entry} $regions {
  set leaf_slack [expr {[dict get $entry leaf_gates] > 0 ? [format %.1f [dict get $entry leaf_slack]] : "none"}]
  puts $stream [format "%s,%d,%.1f,%.1f,%.1f,%d,%s" $region [dict get $entry count] \
    [dict get $entry low] [dict get $entry high] [dict get $entry slack] [dict get $entry leaf_gates] $leaf_slack]
}
close $stream

if {[llength $faults] > 0} {
  if {[llength $faults] > 20} {
    puts "FAIL: [expr {[llength $faults] - 20}] more faults"
  }
  puts "CLOCK REPORT $corner FAIL: [llength $faults] faults"
  exit 1
}
puts "CLOCK REPORT $corner PASS"
