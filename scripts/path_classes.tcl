# Failing endpoints of a routed layout, by class, at one corner and one mode

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CLASS_CORNER)
set check $::env(CLASS_CHECK)
set out_dir $::env(CLASS_DIR)
set label $::env(CLASS_LABEL)
set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 0.0}]
file mkdir $out_dir

# one corner a session, as sign-off times it
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "unknown corner $corner" }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(CLASS_DATABASE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)

switch $check {
  setup { set delay_type max }
  hold { set delay_type min }
  default { error "unknown check $check" }
}

# units are the first level of the instance names
proc unit_of {name} {
  set parts [split [string map {\\/ /} $name] /]
  if {[llength $parts] < 2} {
    return top
  }
  return [lindex $parts 0]
}

proc pin_instance {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_property $pin instance]]
}

proc is_memory {instance} {
  if {$instance eq ""} {
    return 0
  }
  set master [get_property [get_cells $instance] ref_name]
  return [expr {[lsearch $::memory_masters $master] >= 0}]
}

proc port_prefix {name} {
  if {[regexp {^([a-z]+_)} $name -> prefix]} {
    return $prefix
  }
  return $name
}

# Late or early arrival of the clock edge at a register's clock pin
proc clock_arrival {pin delay_type} {
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  with_output_to_variable text [list report_arrival -digits 2 [get_full_name $pin]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {$delay_type eq "max" ? $late : $early}]
}

proc class_of {start_pin end_pin} {
  set start_instance [pin_instance $start_pin]
  set end_instance [pin_instance $end_pin]
  set end_name [get_full_name $end_pin]
  if {[string match u_gate_* [unit_of $end_instance]]} {
    return "gate enable"
  }
  if {[regexp {/u_[a-z_]*clock_gate/u_icg/ENA$} $end_name]} {
    return "leaf gate enable"
  }
  if {[is_memory $start_instance] || [is_memory $end_instance]} {
    return "memory"
  }
  if {$start_instance eq ""} {
    return "port in [port_prefix [get_full_name $start_pin]]"
  }
  if {$end_instance eq ""} {
    return "port out [port_prefix $end_name]"
  }
  set from [unit_of $start_instance]
  set to [unit_of $end_instance]
  if {$from eq $to} {
    return "inside $from"
  }
  return "crossing $from > $to"
}

set path_ends [find_timing_paths -path_delay $delay_type -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]

set rows [open $out_dir/${label}_paths.tsv w]
puts $rows [join {class slack_ps depth cell_ps wire_ps skew_ps start end} "\t"]
foreach path_end $path_ends {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set points [get_property $path_end points]

  # cell arcs join two pins of one instance, wire arcs two instances
  set depth 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      set instance [pin_instance $pin]
      if {$instance ne "" && $instance eq [pin_instance $previous_pin]} {
        incr depth
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous [list $pin $arrival]
  }

  # capture minus launch clock arrival, for clk_core registers at both ends
  set skew ""
  set launch ""
  set start_instance [pin_instance $start_pin]
  if {$start_instance ne ""} {
    foreach pin [get_pins -of_objects [get_cells $start_instance]] {
      if {[get_property $pin is_register_clock]} {
        set launch [clock_arrival $pin $delay_type]
      }
    }
  }
  set capture_pin [get_property $path_end endpoint_clock_pin]
  set capture [clock_arrival $capture_pin $delay_type]
  if {$launch ne "" && $capture ne ""} {
    set skew [format %.1f [expr {$capture - $launch}]]
  }

  puts $rows [join [list [class_of $start_pin $end_pin] [format %.1f $slack] $depth \
    [format %.1f $cell_delay] [format %.1f $wire_delay] $skew \
    [get_full_name $start_pin] [get_full_name $end_pin]] "\t"]
}
close $rows
puts "CLASS PATHS $label [llength $path_ends] endpoints at or under $margin ps"
