# Release 1.3 in metal on release 1.2's routed layout: a write to STATUS clears continuity_lost

source [file join [file dirname [info script]] corners.tcl]

# Base database
# Release 1.2's final database is read where make built it.
set flow_dir [file dirname $::env(ECO_BASE_DATABASE)]
load_corners [file rootname [file tail $::env(ECO_BASE_DATABASE)]]
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
set block [ord::get_db_block]

set location_before [dict create]
set master_before [dict create]
foreach inst [$block getInsts] {
  dict set location_before [$inst getName] [$inst getLocation]
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

proc base_net {name} {
  set net [[ord::get_db_block] findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "no net $name in the base database"
  }
  return $net
}

# Names in the database escape the hierarchy separator and brackets.
proc base_instance {name} {
  set inst [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the base database"
  }
  return $inst
}

proc pin {inst_name pin_name} {
  set iterm [[base_instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Every net that gains or loses a pin is routed again.
set changed_nets [dict create]
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

proc join_pin {inst_name pin_name net} {
  set iterm [pin $inst_name $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# Nets of release 1.2 that the change joins
# Synthesis names them by number, so each is first held to what drives it.
set status_address [base_net u_bridge/_0411_]
set request_open [base_net u_regs/_0015_]
set write_n [base_net _04977_]
set soon_n [base_net _05056_]
set status_bit [base_net u_seq/_02977_]
set seq_idle [base_net u_gate_seq/_04_]
foreach {net driver} [list \
  $request_open u_regs/_0567_/Y \
  $write_n {u_bridge/acc_write$_DFFE_PP_/QN} \
  $soon_n {u_bridge/regs_soon$_DFFE_PP_/QN} \
  $status_bit u_seq/_15594_/Y \
  $seq_idle u_gate_seq/_09_/Y \
  $status_address u_bridge/_1374_/Y] {
  if {[driver_of $net] ne $driver} {
    error "[plain_name $net] is driven by [driver_of $net], not by $driver"
  }
}
foreach {inst_name pin_name net} [list \
  {u_regs/regs_done$_DFF_P_} D $request_open \
  u_seq/_15594_ A [[pin {u_seq/status_continuity_lost$_DFFE_PP_} QN] getNet] \
  u_seq/_21679_ B1 $status_bit \
  u_gate_seq/_10_ B $seq_idle] {
  if {[[pin $inst_name $pin_name] getNet] ne $net} {
    error "$inst_name/$pin_name is not on [plain_name $net]"
  }
}

# Spares
# Their inputs leave the module's low ties first. The gate term's AO22 keeps
# B1 and B2 on its tie, so that it acts as an AND.
set spares {spare_4_1_nand2_0 spare_4_1_ao22_0 spare_4_1_nor2_0 spare_4_1_nand2_1 spare_4_2_ao22_0}
foreach name $spares {
  [base_instance $name] setDoNotTouch 0
}
foreach {name pin_name} {
  spare_4_1_nand2_0 A spare_4_1_nand2_0 B
  spare_4_1_ao22_0 A1 spare_4_1_ao22_0 A2 spare_4_1_ao22_0 B1 spare_4_1_ao22_0 B2
  spare_4_1_nor2_0 A spare_4_1_nor2_0 B
  spare_4_1_nand2_1 A spare_4_1_nand2_1 B
  spare_4_2_ao22_0 A1 spare_4_2_ao22_0 A2} {
  set iterm [pin $name $pin_name]
  touch [$iterm getNet]
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
}

# Status clear
# clear_status = regs_req & ~regs_done & acc_write & (acc_address == 0x02).
# The sequencer's next state is AO32: (update & ~rst & lost_q) | (status & ~update).
# Its B1 takes status & ~clear_status in place of status.
set status_open [odb::dbNet_create $block eco_status_open]
join_pin spare_4_1_nand2_0 A $request_open
join_pin spare_4_1_nand2_0 B $status_address
join_pin spare_4_1_nand2_0 Y $status_open

set status_kept [odb::dbNet_create $block eco_status_kept]
join_pin spare_4_1_ao22_0 A1 $status_bit
join_pin spare_4_1_ao22_0 A2 $status_open
join_pin spare_4_1_ao22_0 B1 $status_bit
join_pin spare_4_1_ao22_0 B2 $write_n
join_pin spare_4_1_ao22_0 Y $status_kept
join_pin u_seq/_21679_ B1 $status_kept

# Sequencer gate term
# clear_status_soon = regs_soon & acc_write & (acc_address == 0x02). The gate's
# enable is the inverse of an AND of its terms' inverses, so one input of
# that AND takes ~clear_status_soon as well.
set status_write_soon [odb::dbNet_create $block eco_status_write_soon]
join_pin spare_4_1_nor2_0 A $soon_n
join_pin spare_4_1_nor2_0 B $write_n
join_pin spare_4_1_nor2_0 Y $status_write_soon

set clear_soon_n [odb::dbNet_create $block eco_clear_soon_n]
join_pin spare_4_1_nand2_1 A $status_write_soon
join_pin spare_4_1_nand2_1 B $status_address
join_pin spare_4_1_nand2_1 Y $clear_soon_n

set seq_idle_kept [odb::dbNet_create $block eco_seq_idle_kept]
join_pin spare_4_2_ao22_0 A1 $seq_idle
join_pin spare_4_2_ao22_0 A2 $clear_soon_n
join_pin spare_4_2_ao22_0 Y $seq_idle_kept
join_pin u_gate_seq/_10_ B $seq_idle_kept

# Version 0x0103
# Bit 0's loads move from the net of its pair's TIELO to that of its TIEHI,
# and the TIELO keeps its net without a load, as the TIEHI had it.
set pair {u_regs/g_version[0].u_id_bit}
set low_pin [pin $pair/u_tie_low L]
set high_pin [pin $pair/u_tie_high H]
set bit_net [$low_pin getNet]
set open_net [$high_pin getNet]
if {$open_net eq "NULL" || [llength [$open_net getITerms]] != 1} {
  error "the high tie of $pair is not alone on its net"
}
foreach object [list $bit_net $open_net] {
  $object setDoNotTouch 0
}
foreach iterm [$bit_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
    $iterm connect $open_net
  }
}
foreach object [list $bit_net $open_net] {
  touch $object
  $object setDoNotTouch 1
}

# Routing
# The changed nets lose their wires and are routed again on M2 to M4 only, so
# that M1 and M5 up keep release 1.2's masks.
set eco_layer_min M2
set eco_layer_max M4
set rerouted [lsort [dict keys $changed_nets]]
foreach name $rerouted {
  set net [dict get $changed_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_net_routing -layers $eco_layer_min-$eco_layer_max $rerouted
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt \
  -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1
report_net_routing -violators > $flow_dir/reports/eco_net_routing.rpt
set stream [open $flow_dir/reports/eco_net_routing.rpt]
set layer_report [read $stream]
close $stream
if {![regexp {(\d+) of (\d+) nets miss} $layer_report -> layer_misses layer_nets] || $layer_nets != [llength $rerouted]} {
  error "no count of the changed nets' layers in $flow_dir/reports/eco_net_routing.rpt"
}
if {$layer_misses > 0} {
  puts $layer_report
  error "$layer_misses changed nets left $eco_layer_min to $eco_layer_max"
}

set stream [open $flow_dir/reports/eco_nets.txt w]
foreach name $rerouted {
  puts $stream [string map {\\ ""} $name]
}
close $stream
puts "eco: [llength $rerouted] nets routed again"

# Timing on extracted wires
# A miss could be mended only with spare buffers or by wiring, and this
# change needs neither, so a miss stops the stage.
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/reports/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/reports/eco.spef
}
set misses {}
foreach corner {slow fast} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  puts [format "eco: %s setup wns %.1f ps, hold wns %.1f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend misses $corner
  }
}
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $electrical] ne ""} {
  puts $electrical
  lappend misses "slew, capacitance or fanout"
}
foreach net {eco_status_kept eco_seq_idle_kept} {
  report_checks -through [get_nets $net] -path_delay max -scenes slow -fields {slew cap fanout} \
    >> $flow_dir/reports/eco_paths.rpt
  report_checks -through [get_nets $net] -path_delay min -scenes fast -fields {slew cap fanout} \
    >> $flow_dir/reports/eco_paths.rpt
}
if {[llength $misses] > 0} {
  error "the routed change misses timing ($misses), which spares alone cannot mend here"
}

# Counts against the base
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $master_before $name]} {
    incr added
    continue
  }
  if {[dict get $master_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $location_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $master_before] - ([llength [$block getInsts]] - $added)}]
set stream [open $flow_dir/reports/eco_counts.txt w]
foreach line [list "eco: cells added $added, removed $removed, resized $resized, moved $moved" \
  "eco: spares used [llength $spares]: $spares" \
  "eco: nets rerouted [llength $rerouted]"] {
  puts $line
  puts $stream $line
}
close $stream
if {$added + $removed + $resized + $moved > 0} {
  error "a metal-only change must leave every cell as it was"
}

# Antennas
set antenna_violations [check_antennas -report_file $flow_dir/reports/eco_antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $flow_dir/reports/eco_antenna.rpt"
}

# Design rule check of the routed layout
drt::check_drc -output_file $flow_dir/reports/eco_final_drc.rpt
set markers 0
set stream [open $flow_dir/reports/eco_final_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $stream
puts "design rule markers: $markers"

# Final database, as the base's finish stage writes it
set final_dir $flow_dir/final
file mkdir $final_dir
write_db $final_dir/$::env(TOP).odb
write_def $final_dir/$::env(TOP).def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $final_dir/$::env(TOP).v
write_checkpoint 15_eco

extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$::env(TOP).spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$::env(TOP).spef
}
report_stage eco
