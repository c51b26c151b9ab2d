# Hand-off views of the final layout: one corner's timing model and SPEF, or the abstract and netlist

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set top $::env(TOP)
set views_dir $flow_dir/views
file mkdir $views_dir

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The writer's own first line gives way to one that names the make target, so
# that the copies committed in views/ equal these byte for byte.
proc set_first_line {path line} {
  set stream [open $path]
  fconfigure $stream -translation binary
  set text [read $stream]
  close $stream
  regsub {^(#|/\*)[^\n]*\n} $text {} text
  set stream [open $path w]
  fconfigure $stream -translation binary
  puts -nonewline $stream "$line\n$text"
  close $stream
}

if {$view eq "abstract"} {
  read_db $flow_dir/final/$top.odb
  write_abstract_lef $views_dir/$top.lef
  set_first_line $views_dir/$top.lef "# Abstract of $top from make views, committed in views/ by make handoff"
  write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $views_dir/$top.v
  exit
}

# One corner only in this session. With both loaded, the fast model took the
# slow corner's clock-to-output, which hides hold at the level above.
switch $view {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "unknown view $view" }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $flow_dir/final/$top.odb

# The constraints without their set_driving_cell lines, so that no arc can hold
# the clock port's driver, which the level above gives itself.
set sdc_dir $views_dir/sdc_$view
file mkdir $sdc_dir
foreach sdc [glob [file dirname [lindex $::env(FLOW_SDC) 0]]/*.sdc] {
  set in [open $sdc]
  set out [open $sdc_dir/[file tail $sdc] w]
  foreach line [split [read $in] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set ::env(FLOW_SDC) [lmap sdc $::env(FLOW_SDC) {file join $sdc_dir [file tail $sdc]}]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The platform has one set of extraction rules, so both corners share the
# same wires and differ in their cells.
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/${top}_$view.spef
read_spef $views_dir/${top}_$view.spef
puts [format "%s view: setup wns %.1f ps, hold wns %.1f ps" $view [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${top}_$view -cell_name $top $views_dir/${top}_$view.lib
set_first_line $views_dir/${top}_$view.lib "/* Timing model of $top at the $view corner from make views, committed in views/ by make handoff */"
