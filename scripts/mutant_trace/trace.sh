#!/bin/sh
# Search for a trace that tells one mutant from the RTL
# usage: trace.sh MUTANT_RTL BUILD zero|reset [free|ring] [SECONDS] [FIRST_STEP]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -lt 3 ] || [ ! -d "$1" ]; then
  echo "TRACE FAIL: usage: trace.sh MUTANT_RTL BUILD zero|reset [free|ring] [SECONDS] [FIRST_STEP]"
  exit 1
fi
mutant=$(cd "$1" && pwd)
build=$2
start=$3
inputs=${4:-free}
seconds=${5:-1200}
first=${6:-0}

case $start in
  zero) hold=0 ;;
  reset) hold=4 ;;
  *) echo "TRACE FAIL: start $start is neither zero nor reset"; exit 1 ;;
esac
case $inputs in
  free) ring_only=0 ;;
  ring) ring_only=1 ;;
  *) echo "TRACE FAIL: inputs $inputs are neither free nor ring"; exit 1 ;;
esac
for tool in yosys yosys-abc python3; do
  if ! command -v $tool > /dev/null; then
    echo "TRACE FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$build"
cd "$build"
rm -f search.log search_time.txt trace.aiw witness.aiw trace.vcd trace.txt
echo "mutant $mutant, start $start, inputs $inputs, $seconds s from step $first" > setup.txt
diff -r "$root/rtl" "$mutant" >> setup.txt || true

# Abc hangs on a long TMPDIR.
export TMPDIR=/tmp
export OMP_NUM_THREADS=1

# miter, built again only when a source or a setting has changed
sources=$(cat "$root"/rtl/*.sv "$mutant"/*.sv "$here"/*.v "$here"/*.sv "$here/build_miter.tcl" \
  | { cat; echo "$start $inputs"; } | md5sum)
if [ ! -s miter.aig ] || [ "$(cat sources.md5 2> /dev/null)" != "$sources" ]; then
  rm -f miter.aig sources.md5
  TRACE_GOLD=$root/rtl TRACE_GATE=$mutant TRACE_HOLD=$hold TRACE_RING_ONLY=$ring_only \
    /usr/bin/time -f 'miter: %U s CPU, %e s wall' -o miter_time.txt \
    yosys -q -l miter.log -c "$here/build_miter.tcl" > /dev/null 2> miter.err
  if [ ! -s miter.aig ]; then
    echo "TRACE FAIL: no miter, see $build/miter.log"
    exit 1
  fi
  echo "$sources" > sources.md5
fi

# search
status=0
/usr/bin/time -f 'search: %U s CPU, %e s wall' -o search_time.txt \
  prlimit --cpu=$((seconds + 120)) \
  yosys-abc -c "read_aiger miter.aig; bmc3 -v -S $first -T $seconds; write_cex -a trace.aiw" > search.log 2>&1 \
  || status=$?
cat miter_time.txt search_time.txt
if grep -q 'was asserted in frame' search.log && [ -s trace.aiw ]; then
  grep 'was asserted in frame' search.log
elif grep -q 'No output asserted in' search.log; then
  grep 'No output asserted in' search.log
  echo "TRACE NONE: no difference from step $first to the depth above"
  exit 0
else
  tail -5 search.log
  echo "TRACE FAIL: search ended without an answer (status $status), see $build/search.log"
  exit 1
fi

# replay and report
# Abc writes the start state and the inputs of each step. The simulator also wants the status
# and property lines in front and a closing dot.
{ printf '1\nb0\n'; grep -v '^#' trace.aiw; echo .; } > witness.aiw
replay="read_rtlil miter_aig.il; sim -zinit -multiclock -r witness.aiw -map miter.aim -vcd trace.vcd"
if ! yosys -q -l replay.log -p "$replay" > /dev/null 2> replay.err; then
  echo "TRACE FAIL: the replay failed, see $build/replay.log"
  exit 1
fi
python3 "$here/trace_report.py" trace.vcd > trace.txt
cat trace.txt
echo "TRACE FOUND: see $build/trace.txt"
