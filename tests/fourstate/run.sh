#!/bin/bash
# four-state simulation of recon_tile after reset, of rtl/ or of the copy given in RTL: unknown control
# outputs after reset, one 4x4 block, then the first output beats of case filter_intra compared bit-exactly
# Icarus cannot parse every construct of the units, and yosys first elaborates the tile
# into word-level Verilog with the hierarchy kept; opt keeps don't-care bits (-keepdc), so that a signal
# with no driver stays unknown in simulation and is not replaced by whichever value suits the optimiser
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/parser_recon/fourstate}
mkdir -p "$build"
rm -f "$build/recon_tile_rtl.v" "$build/fourstate.vvp" "$build/sim.log"

packages=$(ls "$rtl"/*_pkg.sv)
units=$(ls "$rtl"/*.sv | grep -v '_pkg\.sv$')
if ! TMPDIR=/tmp yosys -q -l "$build/elaborate.log" -p "
    read_slang --keep-hierarchy $(echo $packages $units) $root/sim/*.sv $here/ICGx1_ASAP7_75t_R.v --top recon_tile
    hierarchy -check -top recon_tile
    proc
    bwmuxmap
    opt -fast -keepdc
    opt_clean
    write_verilog -noattr $build/recon_tile_rtl.v" > /dev/null 2>&1; then
  grep -i 'error' "$build/elaborate.log" | head -n 20
  echo "FAIL: elaboration"
  exit 1
fi

if ! iverilog -g2012 -s tb_fourstate -o "$build/fourstate.vvp" \
    "$build/recon_tile_rtl.v" "$here/tb_fourstate.sv" > "$build/compile.log" 2>&1; then
  head -n 20 "$build/compile.log"
  echo "FAIL: compile"
  exit 1
fi

timeout 900 vvp -n "$build/fourstate.vvp" +case_dir="$root/tests/cases/filter_intra" > "$build/sim.log" 2>&1
status=$?
tail -n 8 "$build/sim.log"
if [ $status -ne 0 ] || ! grep -q '^PASS' "$build/sim.log"; then
  echo "FAIL: simulation"
  exit 1
fi
