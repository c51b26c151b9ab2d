# Antenna check, fill, final checks and the final database

source [file join [file dirname [info script]] corners.tcl]

load_corners 14_leakage
set final_dir $flow_dir/final
file mkdir $final_dir

# Antennas
# The technology LEF has no antenna rules and the platform no diode cell, so
# the check runs to show that, and a violation stops the stage.
set antenna_violations [check_antennas -report_file $flow_dir/reports/finish_antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $flow_dir/reports/finish_antenna.rpt"
}

# Fill
# Every gap in the rows gets a filler, and the taps stay where they are.
filler_placement $filler_cells
global_connect
check_placement -report_file_name $flow_dir/reports/finish_legality.rpt
check_supplies legal

# Final design rule check of the routed layout
drt::check_drc -output_file $flow_dir/reports/finish_drc.rpt
set markers 0
set stream [open $flow_dir/reports/finish_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $stream
puts "design rule markers: $markers"

# A name that an instance shares with a net makes the netlist unreadable
# to other tools.
set instance_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] nets share their name with an instance: [lrange $clashes 0 9]"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final_dir/$::env(TOP).odb
write_def $final_dir/$::env(TOP).def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $final_dir/$::env(TOP).v
write_checkpoint 15_finish

extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$::env(TOP).spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$::env(TOP).spef
}
report_stage finish
