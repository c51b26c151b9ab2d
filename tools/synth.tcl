# Synthesis of the flat top at the slow corner (gatesyn)

source flow/settings.tcl
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries, cells first and memories last
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
foreach pattern $dont_use_cells {
  set_dont_use -quiet $pattern
}

# Registers keep their names and polarity for the equivalence check, and
# modules are kept only as names on their cells.
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

set include_args {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend include_args -include $dir
}
read_rtl -top $::env(TOP) {*}$include_args {*}$::env(SYNTH_FILES)
foreach sdc $::env(FLOW_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# The layout adds the port buffers and the clock tree.
set_layout_estimate -no_port_buffers
set_tie_cells -per_port

synthesize -effort medium -stages $out/stages

report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -group_path_count 20 > $out/synth_timing.rpt
write_register_record $out/registers.txt
write_netlist -flat -paths $out/$::env(TOP).v
