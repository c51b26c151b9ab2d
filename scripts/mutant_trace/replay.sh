#!/bin/sh
# Replay of a port stimulus on a miter that trace.sh built (replay.sh BUILD STIMULUS)
set -eu

here=$(cd "$(dirname "$0")" && pwd)
if [ $# -ne 2 ] || [ ! -s "$1/miter.aim" ] || [ ! -s "$2" ]; then
  echo "REPLAY FAIL: usage: replay.sh BUILD STIMULUS, with a built miter in BUILD"
  exit 1
fi
stimulus=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
cd "$1"
name=$(basename "$stimulus" .txt)

python3 "$here/stimulus.py" miter.aim "$stimulus" "$name.aiw"
replay="read_rtlil miter_aig.il; sim -zinit -multiclock -r $name.aiw -map miter.aim -vcd $name.vcd"
if ! yosys -q -l "$name.log" -p "$replay" > /dev/null 2> "$name.err"; then
  echo "REPLAY FAIL: the simulation failed, see $1/$name.log"
  exit 1
fi
python3 "$here/trace_report.py" "$name.vcd" | tee "$name.report"
