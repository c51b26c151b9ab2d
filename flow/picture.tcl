# Picture of the placed design

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/7_place_detail.def

# The straps above M4 would hide the cells, so only the rails and the memory pins show.
set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options [file normalize $::env(FLOW_DIR)/placed.png]
