#!/bin/sh
# Four-state simulation in poppy: simulate.sh LOG TOP FILES... [+PLUSARGS...]
# Cell models are functional, so specify blocks are off. Files without a
# timescale take the testbench's.
log=$1
top=$2
shift 2
mkdir -p "$(dirname "$log")"
poppy sim --top "$top" --threads 4 -nospecify --timescale 1ns/1ps "$@" > "$log" 2>&1
