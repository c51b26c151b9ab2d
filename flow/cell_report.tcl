# Cell count and area per top-level unit of the synthesized netlist

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Cell names carry the path of their unit; the rest is top-level glue.
set counts [dict create]
set areas [dict create]
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set unit "$unit (memory)"
  }
  dict incr counts $unit
  dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}

set stream [open $::env(REPORT) w]
puts $stream [format "%-24s %8s %10s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts $stream [format "%-24s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total_cells [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $stream [format "%-24s %8d %10.1f" total $total_cells $total_area]
close $stream
