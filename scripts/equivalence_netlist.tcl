# Final netlist without scan outputs, for the equivalence check against the RTL

source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries
read_db $::env(EQUIV_DATABASE)

# The RTL ties the scan outputs low, so the copy has none.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 10} {
  error "expected 10 scan outputs, found $removed"
}

write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $::env(EQUIV_NETLIST)
