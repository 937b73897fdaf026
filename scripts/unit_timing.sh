#!/bin/sh
# synthesizes one unit alone and reports its register-to-register paths at SS with ideal clocks and no wires
# usage: scripts/unit_timing.sh MODULE [OUT_DIR]
set -e
unit=$1
out=${2:-build/unit_timing/$unit}
mkdir -p "$out"
python=${PYTHON_EXE:-python3}
RTL_FILES=$($python -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES UNIT=$unit OUT_DIR=$out FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} TMPDIR=/tmp
yosys -q -l "$out/synth.log" -c flow/unit_synth.tcl > /dev/null
sta -no_init -no_splash -exit flow/unit_timing.tcl | tee "$out/summary.txt"
echo "paths: $out/$unit.paths"
