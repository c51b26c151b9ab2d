#!/bin/sh
# Equivalence of a layout netlist with the RTL (gatesyn ref, eqcheck).
# usage: tools/eqcheck.sh FOLDER NETLIST STAGES TOP THREADS "INCLUDES" "LIBERTY" RTL...
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
set -e
folder=$1 netlist=$2 stages=$3 top=$4 threads=$5 includes=$6 liberty=$7
shift 7

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")
cp "$netlist" "$folder/in/netlist.v"
cp -r "$stages" "$folder/in/stages"

# The RTL ties the scan outputs low, and the netlist copy has none.
gatesyn ref --top "$top" --remove-port scan_out \
  $(for dir in $includes; do echo -I "$dir"; done) \
  $(for lib in $liberty; do echo --lib "$lib"; done) \
  -o "$folder/in/reference.v" --findings "$folder/in/findings.txt" "$@"

quoted=$(for lib in $liberty; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s#@LIBERTY@#$quoted#" -e "s#@TOP@#$top#" -e "s#@THREADS@#$threads#" \
  "$(dirname "$0")/eqcheck_job.yaml.in" > "$folder/job.yaml"

cd "$folder"
# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input.
eqcheck --config job.yaml
