# Miter of the original and one mutant RTL (yosys -c build_miter.tcl)
set here [file dirname [file normalize [info script]]]
set gold_rtl $::env(TRACE_GOLD)
set gate_rtl $::env(TRACE_GATE)
set hold $::env(TRACE_HOLD)
set ring_only $::env(TRACE_RING_ONLY)

# One copy becomes a module named after its role. The macros leave as ports: their read data
# turns into inputs that the miter gives both copies, and their other pins are dropped.
proc load_copy {role rtl} {
  global here hold ring_only
  yosys design -reset
  yosys read_verilog -lib $here/macros.v
  yosys read_slang {*}[lsort [glob $rtl/*.sv]] $here/cells.sv --top bsync --threads 1
  yosys read_verilog -formal $here/harness.v
  yosys chparam -set HOLD $hold -set RING_ONLY $ring_only trace_top
  yosys hierarchy -top trace_top
  yosys proc
  yosys flatten

  # Every register starts at 0. Give each its init value before any optimization, which would
  # otherwise take a register with a constant input and no init value for that constant.
  yosys setundef -zero -init

  yosys expose -evert t:fake*
  yosys delete -port o:*u_ram.*
  yosys rename trace_top $role
  yosys design -stash $role
}

load_copy gold $gold_rtl
load_copy gate $gate_rtl

# miter
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys opt_clean

# one global clock, registers from zero
yosys memory
yosys opt -fast
yosys clk2fflogic
yosys opt -fast
yosys setundef -undriven -zero
yosys setundef -zero -init
yosys tee -o miter_stat.txt stat

yosys techmap
yosys setundef -zero
yosys aigmap
yosys opt_clean
yosys write_rtlil miter_aig.il
yosys write_aiger -zinit -map miter.aim miter.aig
