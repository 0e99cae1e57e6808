#!/bin/bash
# Run from the project's root as: tests/faults/netlist_db.sh FOLDER
set -eo pipefail
out=${1:?give the folder for synth.v and final.odb}
mkdir -p "$out"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
clock_ps=$(python3 -c 'import json; print(round(json.load(open("design.json"))["clocks"][0]["period_ns"] * 1000))')

LEVEL=bfr_top OUT=$out CLOCK_PS=$clock_ps RTL_FILES="$rtl_files" yosys -c flow/synth.tcl > "$out/synth.log" 2>&1
LEVEL=bfr_top OUT=$out THREADS=${THREADS:-4} openroad -no_init -exit tests/faults/netlist_db.tcl > "$out/netlist_db.log" 2>&1
test -s "$out/final.odb"
echo "netlist_db: $out/final.odb written from $out/synth.v"
