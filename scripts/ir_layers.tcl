# Static drop of one supply net, with chosen layers made ideal, to split the drop by layer

set layout $::env(IR_LAYOUT)
set net_name $::env(IR_NET)
set power_table $::env(IR_POWER)
set limits_file $::env(IR_LIMITS)
set ideal_layers [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : {}}]
set voltage_file $::env(IR_OUT)
set supply_volts 0.7

# A DEF is read over the platform's LEFs, an odb as it stands.
if {[ord::get_db_block] ne "NULL"} {
  puts "IR: taking the loaded layout"
} elseif {[file extension $layout] eq ".def"} {
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet resistance of each layer from the platform's per-length values at
# minimum width. M8 and M9 have none there, so they take M7's sheet.
set per_um {
  M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02
  M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02 M8 1.25311E-02 M9 1.25311E-02
}
set per_cut {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set min_width {M8 0.032 M9 0.032}
dict for {layer kohm} $per_um {
  set tech_layer [$tech findLayer $layer]
  if {[dict exists $min_width $layer]} {
    set width [dict get $min_width $layer]
  } else {
    set width [expr {[$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  }
  $tech_layer setResistance [expr {$kohm * 1000.0 * $width}]
}
dict for {layer ohms} $per_cut {
  [$tech findLayer $layer] setResistance $ohms
}

# ideal layers for the split
foreach layer $ideal_layers {
  [$tech findLayer $layer] setResistance 1e-6
}

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# memory power on top of each macro's own Liberty power
set macro_watts {}
set limits [open $limits_file]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_watts $master [expr {$milliwatts * 1e-3}]
  }
}
close $limits

# instance power from the workload's power report
set watts {}
set report [open $power_table]
gets $report
while {[gets $report line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
}
close $report

set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  lassign [dict get $watts $name] master power
  if {[dict exists $macro_watts $master]} {
    set power [expr {$power + [dict get $macro_watts $master]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
puts [format "IR: %s, %.2f mW over the instances, ideal layers {%s}" $net_name [expr {$total * 1e3}] $ideal_layers]

set source_type [expr {[info exists ::env(IR_SOURCE)] ? $::env(IR_SOURCE) : "FULL"}]
analyze_power_grid -net $net_name -voltage_file $voltage_file -source_type $source_type
