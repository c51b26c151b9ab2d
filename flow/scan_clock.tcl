# Scan clock: in shift mode, clk_dfe's and clk_cfg's trees arrive with clk_core's

source [file join [file dirname [info script]] corners.tcl]

# In shift mode every domain runs on scan_clk, so the functional crossings
# become paths of one clock. The clk_core trunk and its balanced trees are
# about 120 ps longer than the ordinary trees of the other two domains, and
# scan_clk reaches the core mux at the north edge last, so the crossings into
# clk_core missed hold by up to 230 ps at SS. Delay buffers in front of the
# scan_clk input of the clk_dfe and clk_cfg muxes bring those domains to the
# core's mean arrival. In functional mode scan_clk is not selected, so they
# change nothing there.
set ::env(FLOW_SDC) $shift_sdc
load_corners 9_cts
set block [ord::get_db_block]

# The core's gates pass no edge in this timer while their test enable is held
# at 1, so the core is measured at its free-running flops, which the tree
# stage balanced to the gated ones.
proc core_sinks {} {
  set sinks {}
  foreach region $::trunk_regions {
    lappend sinks {*}[clock_sinks [[ord::get_db_block] findNet clock_branch_$region]]
  }
  return $sinks
}

proc domain_sinks {mux} {
  return [clock_sinks [[[find_instance $mux/u_mux] findITerm Y] getNet]]
}

estimate_parasitics -placement
set core [mean [clock_arrivals [core_sinks] scan_clk slow]]
set scan_cells {}
for {set round 1} {$round <= 6} {incr round} {
  set added 0
  foreach {port mux} $domain_muxes {
    set arrival [mean [clock_arrivals [domain_sinks $mux] scan_clk slow]]
    puts [format "scan clock round %d: %s %6.1f ps, clk_core %6.1f ps" $round $port $arrival $core]
    set count [expr {int(round(($core - $arrival) / $balance_step))}]
    set box [[find_instance $mux/u_mux] getBBox]
    for {set index 0} {$index < $count} {incr index} {
      lappend scan_cells [insert_buffer -buffer_cell $balance_buffer -load_pins [list $mux/u_mux/B1] \
        -location [list [micron [$box xMin]] [micron [$box yMin]]] \
        -buffer_name balance_scan_$port -net_name balance_scan_${port}_net]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
if {$added > 0} {
  error "shift-mode clocks still apart after $round rounds"
}

# What the balance leaves within half a buffer gets hold buffers of its own,
# timed in the shift constraints as well.
repair_timing -hold -hold_margin $hold_margin

# The scan_clk network up to the muxes is held from here, so that repairs in
# functional mode, where it is a plain net, leave its delay as balanced.
set nets [list [[$block findBTerm scan_clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [string match u_clkmux_* [plain_name $inst]]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

detailed_placement
check_placement -report_file_name $flow_dir/reports/scan_clock_legality.rpt
global_connect
check_supplies legal
write_checkpoint 10_scan_clock
