# Scan swap: every plain flop becomes its scan twin

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_pdn

# The scan flop (SDFH) has the plain flop's CLK, D and QN and adds SE and SI,
# so each flop is rebuilt under its own name with the same nets. SE goes to
# the scan enable port, and SI stays open until the chains are stitched.
# Flops with an asynchronous reset have no scan twin and stay as they are.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavor
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName] ($name)"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

check_supplies
check_endpoints $flow_dir/reports/scan_swap_endpoints.rpt
write_checkpoint 3_scan_swap
