#!/bin/sh
# Four-state reset simulation of the RTL or a netlist (reset_xcheck.sh LOG FILES... [+netlist])
log=$1
shift

# simulator command and inputs
if [ -z "${SIM_RUN:-}" ]; then
  echo "RESET XCHECK FAIL: no simulator command in SIM_RUN"
  exit 1
fi
for file in "$@"; do
  case $file in
    +*) ;;
    *) if [ ! -f "$file" ]; then echo "RESET XCHECK FAIL: missing file $file"; exit 1; fi ;;
  esac
done

$SIM_RUN "$log" reset_xcheck_tb "$@" tb/reset_xcheck_tb.sv
status=$?
grep -E '^(core|ring|scan) outputs|^note' "$log"
if [ $status -ne 0 ] || ! grep -q '^RESET XCHECK PASS$' "$log"; then
  grep -E 'ERROR|FATAL|Error|error' "$log" | head -10
  echo "RESET XCHECK FAIL: simulator exit status $status, see $log"
  exit 1
fi
echo "RESET XCHECK PASS"
