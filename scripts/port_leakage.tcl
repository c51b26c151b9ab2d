# Leakage that the threshold swap saved on the cells between the east ports and their registers, at one corner

source [file join [file dirname [info script]] .. flow corners.tcl]

set corner $::env(PORT_LEAKAGE_CORNER)
set changes_file $::env(PORT_LEAKAGE_CHANGES)

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(PORT_LEAKAGE_DATABASE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set scene [lindex [get_scenes *] 0]

# Names in the change list are plain, and the database escapes more than
# the hierarchy separator.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}
proc instance_of {name} {
  if {![dict exists $::instances $name]} {
    error "no instance $name"
  }
  return [dict get $::instances $name]
}

# Cells that the leakage stage changed, with their masters before
set before [dict create]
set stream [open $changes_file]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master_before master_after
  set inst [instance_of $name]
  if {[[$inst getMaster] getName] ne $master_after} {
    error "$name is [[$inst getMaster] getName], the change list gives $master_after"
  }
  dict set before $name $master_before
}
close $stream

# Combinational cells between the ports and the first or last registers
proc stops_cone {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}
proc input_cone {ports} {
  set cells [dict create]
  set nets {}
  foreach port $ports {
    lappend nets [[$::block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [stops_cone $inst]} {
        continue
      }
      dict set cells [plain_name $inst] 1
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}
proc output_cone {ports} {
  set cells [dict create]
  set nets {}
  foreach port $ports {
    lappend nets [[$::block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "OUTPUT" || [stops_cone $inst]} {
        continue
      }
      dict set cells [plain_name $inst] 1
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Leakage of a set of changed cells as they are and with their old masters
proc leakage_of {names} {
  set total 0.0
  foreach name $names {
    set inst [instance_of $name]
    set total [expr {$total + [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $::scene] 2]}]
  }
  return $total
}
proc saving {names} {
  set changed [lmap name $names {expr {[dict exists $::before $name] ? $name : [continue]}}]
  set now [leakage_of $changed]
  set masters [dict create]
  foreach name $changed {
    set inst [instance_of $name]
    dict set masters $name [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [dict get $::before $name]]
  }
  set then [leakage_of $changed]
  dict for {name master} $masters {
    [instance_of $name] swapMaster $master
  }
  return [list [llength $names] [llength $changed] [expr {($then - $now) * 1e6}] [expr {$then * 1e6}]]
}

set groups [list \
  "ho_* in" [input_cone [port_names ho_*]] \
  "corr_ready in" [input_cone [port_names corr_ready]] \
  "dmd_* out" [output_cone [port_names dmd_*]] \
  "corr_* out" [output_cone [port_names {corr_valid corr_carrier* corr_word*}]] \
  "every changed cell" [dict keys $before]]
foreach {group names} $groups {
  lassign [saving $names] cells changed saved old
  puts [format "port leakage %s %s: %d cells, %d changed, %.3f uW saved of %.3f uW before the swap" \
    $corner $group $cells $changed $saved $old]
}
