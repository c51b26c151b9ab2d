# Timing models against the routed block at a few ports, both corners

# ports compared, one of each interface
set ports {dfe_data[0] dmd_i[0] corr_ready ho_time[0] cfg_out_frame}
set corners {slow SS fast FF}

# The model's tables are read between their index points at the driver's slew,
# and its values are rounded to 0.01 ps, which together stay under 0.5 ps. The
# clock port's driving cell adds about 4 ps at SS, so a model that counts it a
# second time fails, and one without the clock tree missed by 108 to 273 ps.
set tolerance 2.0

# comparison of the figures, in tclsh (view_check.tcl DIR)
if {[info commands read_db] eq ""} {
  set dir [lindex $argv 0]
  set figures [dict create]
  foreach {corner label} $corners {
    foreach side {block model} {
      set path [file join $dir ${corner}_$side.txt]
      if {![file exists $path]} {
        puts "FAIL: no figures $path"
        exit 1
      }
      set stream [open $path]
      foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line port figure value endpoint
        dict set figures $corner $port $figure $side $value
      }
      close $stream
    }
  }

  set faults 0
  puts [format "%-14s %-6s %-6s %9s %9s %8s" port check corner block model diff]
  foreach port $ports {
    foreach {corner label} $corners {
      if {![dict exists $figures $corner $port]} {
        puts "FAIL: no figures of $port at $label"
        incr faults
        continue
      }
      dict for {figure sides} [dict get $figures $corner $port] {
        if {![dict exists $sides block] || ![dict exists $sides model]} {
          puts "FAIL: $port $figure at $label is missing on one side"
          incr faults
          continue
        }
        set block [dict get $sides block]
        set model [dict get $sides model]
        set diff [expr {$model - $block}]
        set verdict ""
        if {abs($diff) > $tolerance} {
          set verdict "  FAIL"
          incr faults
        }
        puts [format "%-14s %-6s %-6s %9.2f %9.2f %8.2f%s" $port $figure $label $block $model $diff $verdict]
      }
    }
  }
  if {$faults > 0} {
    puts "VIEW CHECK FAIL: $faults figures differ by more than $tolerance ps or are missing"
    exit 1
  }
  puts "VIEW CHECK PASS: every figure within $tolerance ps"
  exit 0
}

# figures of one session, in the router (CORNER, SIDE block or model)
source [file join [file dirname [info script]] .. flow common.tcl]

set top $::env(TOP)
set corner $::env(CORNER)
set side $::env(SIDE)
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "unknown corner $corner" }
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

# The block reads the routed database and its SPEF. The model stands as one
# instance in a top of the same ports, under the same constraints, as the level
# above would time it.
switch $side {
  block {
    read_db $::env(CHECK_DATABASE)
  }
  model {
    read_lef $::env(CHECK_LEF)
    read_liberty $::env(CHECK_LIB)
    set cell [lindex [get_lib_cells */$top] 0]
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      set width 0
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
        set width [expr {$bit + 1}]
      }
      if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
        dict set widths $name $width
      }
      dict set directions $name [get_property $pin direction]
    }
    set wrapper $out_dir/${corner}_top.v
    set stream [open $wrapper w]
    puts $stream "module ${top}_top ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
      set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
      puts $stream "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
    puts $stream "  $top u_$top ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${top}_top
  }
  default { error "unknown side $side" }
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$side eq "block"} {
  read_spef $::env(CHECK_SPEF)
}

# The model leaves the clock uncertainty to the level above.
set_clock_uncertainty 0 [all_clocks]

# An input's setup and hold count from its own arrival at the port to the
# clock edge at the clock port, and an output's delays from that edge.
proc path_end {args} {
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] == 0} {
    error "no path $args"
  }
  return [lindex $ends 0]
}

proc end_times {end} {
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set required [get_property [lindex $points end] required]
  return [list $first $last $required [get_full_name [get_property $end endpoint]]]
}

set stream [open $out_dir/${corner}_$side.txt w]
foreach name $ports {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set end [path_end -path_delay max -from $port]
    set period [get_property [get_property $end endpoint_clock] period]
    lassign [end_times $end] first last required endpoint
    puts $stream [list $name setup [expr {($last - $first) - ($required - $period)}] $endpoint]
    lassign [end_times [path_end -path_delay min -from $port]] first last required endpoint
    puts $stream [list $name hold [expr {$required - ($last - $first)}] $endpoint]
  } else {
    lassign [end_times [path_end -path_delay max -to $port]] first last required endpoint
    puts $stream [list $name late $last $endpoint]
    lassign [end_times [path_end -path_delay min -to $port]] first last required endpoint
    puts $stream [list $name early $last $endpoint]
  }
}
close $stream
