# Spare cell and version bit tables of the integration notes, from the final database

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(SPARE_DB)
set table_path $::env(SPARE_TABLE)

if {![file exists $database]} {
  error "no database $database"
}
switch [file extension $database] {
  .odb {
    read_db $database
  }
  .def {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $database
  }
  default {
    error "cannot read $database, expected .odb or .def"
  }
}
set block [ord::get_db_block]

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "[plain_name $inst] has no signal output"
}

proc has_load {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# The clock and ungated branch of a spare flop, from its clock pin back
# through the tree's buffers to a test clock mux
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set branch ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    regexp {^clock_branch_([a-z]+)$} [plain_name $net] -> branch
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set name [plain_name [$driver getInst]]
    if {$name eq $::trunk_mux && $branch ne ""} {
      return [list clk_core $branch]
    }
    foreach {port mux} $::domain_muxes {
      if {$name eq "$mux/u_mux"} {
        return [list $port "own tree"]
      }
    }
    if {![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "[plain_name $inst] reaches no test clock mux through buffers alone"
}

# The tie cell that drives every signal input of a spare, or none for a cell
# without inputs
proc input_tie {inst} {
  set ties {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
      error "[plain_name $inst]/[[$iterm getMTerm] getName] is not driven by a tie cell"
    }
    set tie [plain_name [$driver getInst]]
    if {$tie ni $ties} {
      lappend ties $tie
    }
  }
  if {[llength $ties] > 1} {
    error "the inputs of [plain_name $inst] are on several ties: $ties"
  }
  return [expr {[llength $ties] == 0 ? "none" : [lindex $ties 0]}]
}

# Spares that a metal fix uses, one name a line, whose inputs are no longer
# tied
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set stream [open $::env(SPARES_USED)]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
      lappend used [string trim $line]
    }
  }
  close $stream
}

# Spare cells, by module, and their flops by clock and branch
set spares {}
set members [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match $spare_prefix* $name]} {
    continue
  }
  set location [$inst getLocation]
  set tie [expr {$name in $used ? "used" : [input_tie $inst]}]
  lappend spares [list $name [[$inst getMaster] getName] [um [lindex $location 0]] [um [lindex $location 1]] $tie]
  if {![regexp "^${spare_prefix}(\[0-9\]+_\[0-9\]+|a\[0-9\]+)_" $name -> module]} {
    error "$name belongs to no module"
  }
  dict lappend members $module $inst
  if {[[$inst getMaster] isSequential]} {
    dict lappend flops [flop_clock $inst] $name
  }
}
if {[llength $spares] == 0} {
  error "the database has no spare cell"
}
set spares [lsort -dictionary -index 0 $spares]

# A module's centre is the mean of its cells' centres.
set modules {}
dict for {module insts} $members {
  set sum_x 0.0
  set sum_y 0.0
  set clocks [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    if {[[$inst getMaster] isSequential]} {
      dict incr clocks [lindex [flop_clock $inst] 0]
    }
  }
  lappend modules [list $spare_prefix$module [um [expr {$sum_x / [llength $insts]}]] [um [expr {$sum_y / [llength $insts]}]] \
    [llength $insts] [join [lmap clock [lsort [dict keys $clocks]] {format "%d %s" [dict get $clocks $clock] $clock}] ", "]]
}
set modules [lsort -dictionary -index 0 $modules]
set flop_rows {}
foreach key [lsort -dictionary [dict keys $flops]] {
  lappend flop_rows [list {*}$key [llength [dict get $flops $key]]]
}

# Version bits
set version 0
set pairs {}
for {set bit 0} {$bit < $version_bits} {incr bit} {
  set driving 0
  foreach cell {u_tie_high u_tie_low} {
    set name [format $version_bit_instance $bit]/$cell
    set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set drives [has_load [[signal_output $inst] getNet]]
    if {$drives} {
      incr driving
      if {$cell eq "u_tie_high"} {
        set version [expr {$version | (1 << $bit)}]
      }
    }
    set location [$inst getLocation]
    lappend pairs [list $bit $name [[$inst getMaster] getName] \
      [um [lindex $location 0]] [um [lindex $location 1]] [expr {$drives ? "drives" : "open"}]]
  }
  if {$driving != 1} {
    error "version bit $bit has $driving driving tie cells"
  }
}

# A simple table with columns as wide as their widest entry
proc write_table {stream header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set index 0
    foreach field $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
  puts $stream $rule
  puts $stream [string trimright [format $format {*}$header]]
  puts $stream $rule
  foreach row $rows {
    puts $stream [string trimright [format $format {*}$row]]
  }
  puts $stream $rule
}

proc paragraph {stream text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      puts $stream $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  puts $stream $line
  puts $stream ""
}

set grid [expr {$spare_columns * $spare_rows}]
set flop_count [llength [lsearch -all -index 1 -glob $spares SDF*]]
set stream [open $table_path.new w]
fconfigure $stream -encoding utf-8
puts $stream ".. Generated by make spare_table (scripts/spare_table.tcl) from [file tail $database]"
puts $stream ""
paragraph $stream "The layout carries [llength $spares] spare cells in [llength $modules] modules. The first $grid stand\
  on a grid of $spare_columns columns by $spare_rows rows over the core and are named by column and row from\
  the south-west corner (``${spare_prefix}3_2`` is in the fourth column and third row). A grid point that\
  falls on a memory or in front of its pins moves to the nearest free rows. The others, ``${spare_prefix}a0``\
  on, were added where a row point was still more than $spare_reach um from every module. A module's\
  centre is the mean of its cells' centres, from the lower left corner of the die."
write_table $stream {Module {x (um)} {y (um)} Cells Flops} $modules
puts $stream ""
paragraph $stream "The $flop_count spare flops have D, SE and SI tied low and QN open. Those on clk_core take\
  the ungated branch of the region whose tap is nearest. The module nearest the mean position of each\
  other domain's flops also holds flops on that domain's clock, on the tree that the domain's test\
  clock mux drives."
write_table $stream {Clock Branch Flops} $flop_rows
puts $stream ""
paragraph $stream "The Tie column names the cell that holds the inputs of each spare low, and every spare output\
  is open, unless the spare is used by a metal fix. A location is the lower left corner of the cell,\
  from the lower left corner of the die."
write_table $stream {Cell Kind {x (um)} {y (um)} Tie} $spares
puts $stream ""
paragraph $stream [format "The version field of the ID register reads 0x%04X. Each bit has a pair of tie\
  cells side by side, of which one drives the bit and the other is open, so a change of metal alone\
  sets the bit." $version]
write_table $stream {Bit Cell Kind {x (um)} {y (um)} Output} $pairs
close $stream
file rename -force $table_path.new $table_path
puts "spare table: [llength $spares] spares, [llength $pairs] version bit cells, version 0x[format %04X $version] in $table_path"
