# Prints library lists of the flow settings for the make rules

source [file join [file dirname [info script]] settings.tcl]
switch [lindex $argv 0] {
  slow { puts [join $slow_libs " "] }
  memories { puts [join $macro_libs " "] }
  lefs { puts [join [concat $cell_lefs $macro_lefs] " "] }
  default { error "unknown library list [lindex $argv 0]" }
}
