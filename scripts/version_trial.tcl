# Metal-only change of the ID's version on a copy of the final layout
# Each bit that differs moves its wire from the driving tie cell of its pair to
# the other one. No cell is added, removed or moved, so only metal changes.

source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries
read_db $::env(TRIAL_DATABASE)
set block [ord::get_db_block]
set version [expr {"0x$::env(TRIAL_VERSION)"}]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal output"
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

set moved 0
for {set bit 0} {$bit < $version_bits} {incr bit} {
  set pair [format $version_bit_instance $bit]
  set high [$block findInst [string map {/ \\/ [ \\[ ] \\]} $pair/u_tie_high]]
  set low [$block findInst [string map {/ \\/ [ \\[ ] \\]} $pair/u_tie_low]]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "version bit $bit has no tie pair $pair"
  }
  set high_pin [output_of $high]
  set low_pin [output_of $low]
  set high_loads [load_count [$high_pin getNet]]
  set low_loads [load_count [$low_pin getNet]]
  if {($high_loads > 0) == ($low_loads > 0)} {
    error "version bit $bit: $high_loads loads on the high tie and $low_loads on the low one"
  }
  set wanted [expr {($version >> $bit) & 1}]
  if {$wanted == ($high_loads > 0)} {
    continue
  }
  if {$wanted} {
    set from $low_pin
    set to $high_pin
  } else {
    set from $high_pin
    set to $low_pin
  }

  # The bit's net leaves the driving cell for the other one. An empty net on
  # the other cell's output goes.
  set net [$from getNet]
  set spare_net [$to getNet]
  foreach object [list $high $low $net] {
    $object setDoNotTouch 0
  }
  if {$spare_net ne "NULL"} {
    $spare_net setDoNotTouch 0
    $to disconnect
    odb::dbNet_destroy $spare_net
  }
  $from disconnect
  $to connect $net
  puts [format "version bit %2d: wire moved to %s" $bit [[$to getInst] getName]]
  incr moved
}
puts [format "version 0x%04X: %d bits moved" $version $moved]

# The RTL ties the scan outputs low, so the copy has none, as for the final
# equivalence check.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 10} {
  error "expected 10 scan outputs, found $removed"
}
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $::env(TRIAL_NETLIST)
