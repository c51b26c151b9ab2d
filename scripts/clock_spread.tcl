# Clock arrival at every sink of a routed layout, and each clock's spread and worst launch/capture skew, at one corner

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(SPREAD_CORNER)
set out_dir $::env(SPREAD_DIR)
set label $::env(SPREAD_LABEL)
file mkdir $out_dir

# Libraries of the corner, as the clock report reads them
set corner_names {ss SS tt TT ff FF}
if {![dict exists $corner_names [string tolower $corner]]} {
  error "unknown corner $corner, expected SS, TT or FF"
}
set corner [dict get $corner_names [string tolower $corner]]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(SPREAD_DATABASE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPREAD_SPEF)

# Memory clock pins
# Timing lists one clock pin of a memory among the registers, so the write
# clock of a register file is added by name.
set memory_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] in $memory_masters} {
    foreach pin [get_pins -of_objects $inst] {
      if {[regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} {
        lappend memory_pins $pin
      }
    }
  }
}

# Arrival of the rising edge at each sink
# The middle is the mean of the early and late arrival, which takes the
# derates out to first order.
set rows [open $out_dir/${label}_sinks.tsv w]
puts $rows [join {clock pin late_ps early_ps middle_ps} "\t"]
set spreads {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  if {$name in {clk_core scan_clk}} {
    lappend pins {*}$memory_pins
  }
  set seen [dict create]
  set sinks {}
  foreach pin $pins {
    set full [get_full_name $pin]
    if {[dict exists $seen $full]} {
      continue
    }
    dict set seen $full 1
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      error "no $name arrival at $full"
    }
    set middle [expr {($late + $early) / 2.0}]
    lappend sinks [list $full $late $early $middle]
    puts $rows [join [list $name $full [format %.3f $late] [format %.3f $early] [format %.3f $middle]] "\t"]
  }
  foreach index {1 2 3} kind {late early middle} {
    set sorted [lsort -real -index $index $sinks]
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [lindex $sink $index]}]
    }
    puts [format "spread %s %s %s %s: %d sinks, mean %.3f ps, %.3f ps at %s to %.3f ps at %s, spread %.3f ps" \
      $label $corner $name $kind [llength $sinks] [expr {$total / [llength $sinks]}] \
      [lindex $sorted 0 $index] [lindex $sorted 0 0] [lindex $sorted end $index] [lindex $sorted end 0] \
      [expr {[lindex $sorted end $index] - [lindex $sorted 0 $index]}]]
  }
  set sorted [lsort -real -index 3 $sinks]
  lappend spreads $name [lindex $sorted 0 0] [lindex $sorted end 0]
}
close $rows

# Whether the earliest and latest sink launch and capture on one path
foreach {name earliest latest} $spreads {
  foreach {from to} [list $earliest $latest $latest $earliest] {
    set ends [find_timing_paths -from [get_pins $from] -to [get_cells -of_objects [get_pins $to]] -path_delay min_max]
    puts "path $label $corner $name: [llength $ends] timed paths from $from to the cell of $to"
  }
}

# Worst launch/capture skew of each clock, with and without the clock gates'
# enable checks, whose capture pin is the gate's early clock
foreach clock [all_clocks] {
  foreach check {setup hold} {
    puts "skew $label $corner [get_name $clock] $check, gate enables included:"
    report_clock_skew -$check -clock $clock -digits 3
  }
}
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
foreach clock [all_clocks] {
  foreach check {setup hold} {
    puts "skew $label $corner [get_name $clock] $check, registers and memories only:"
    report_clock_skew -$check -clock $clock -digits 3
  }
}
puts "CLOCK SPREAD $label $corner done"
