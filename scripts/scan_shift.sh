#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/scripts/scan_shift
python=${PYTHON_EXE:-python3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp

usage() {
  echo "usage: scripts/scan_shift.sh [--out DIR] [--full] [--selftest] [NETLIST]"
  echo "NETLIST defaults to build/recon_tile/final.v, DIR to build/scan_shift."
  echo "--full simulates every cell instead of the cone of scan_out."
  echo "--selftest cuts one chain in a copy of NETLIST and passes only if the check then fails on that chain."
}

out=$root/build/scan_shift
scope=cone
selftest=0
netlist=$root/build/recon_tile/final.v
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --full) scope=full; shift ;;
    --selftest) selftest=1; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *) netlist=$1; shift ;;
  esac
done

for tool in verilator "$python" timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan_shift: $tool is not installed" >&2
    exit 2
  fi
done
if [ ! -f "$netlist" ]; then
  echo "scan_shift: no netlist at $netlist" >&2
  exit 2
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$out"
out=$(cd "$out" && pwd)

# trace, build, shift and compare
shift_check() {
  run_dir=$2
  mkdir -p "$run_dir"
  rm -rf "$run_dir/obj"
  rm -f "$run_dir"/trace.log "$run_dir"/chains.json "$run_dir"/response.txt "$run_dir"/report.txt "$run_dir"/failed_chains.json
  echo "tracing $1"
  "$python" "$here/chains.py" trace "$1" "$run_dir" "$root/sim" "$scope" > "$run_dir/trace.log" || {
    cat "$run_dir/trace.log"
    echo "scan_shift: tracing failed" >&2
    return 2
  }
  tail -1 "$run_dir/trace.log"

  echo "building the simulation"
  timeout 1800 verilator --binary --timing -j 4 --top-module scan_shift_tb --timescale 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Mdir "$run_dir/obj" -o scan_shift_sim \
    "$run_dir/cells.v" "$root"/sim/*.sv "$run_dir/shift_netlist.v" "$here/scan_shift_tb.sv" > "$run_dir/build.log" 2>&1 || {
    tail -20 "$run_dir/build.log"
    echo "scan_shift: the simulation did not build, see $run_dir/build.log" >&2
    return 2
  }

  echo "shifting"
  timeout 600 "$run_dir/obj/scan_shift_sim" +cycles="$(wc -l < "$run_dir/stimulus.hex")" \
    +stimulus="$run_dir/stimulus.hex" +response="$run_dir/response.txt" > "$run_dir/sim.log" 2>&1 || {
    tail -20 "$run_dir/sim.log"
    echo "scan_shift: the simulation failed or timed out, see $run_dir/sim.log" >&2
    return 2
  }

  "$python" "$here/chains.py" check "$run_dir"
}

if [ "$selftest" = 0 ]; then
  status=0
  shift_check "$netlist" "$out" || status=$?
  echo "report: $out/report.txt"
  exit $status
fi

# bad input
# chain 5 is cut in the middle. Both the trace and the simulated scan_out must show it, and no other chain may fail.
work=$out/selftest
rm -rf "$work"
mkdir -p "$work/reference"
"$python" "$here/chains.py" trace "$netlist" "$work/reference" "$root/sim" cone > "$work/reference/trace.log"
"$python" "$here/chains.py" break "$work/reference" "$work/broken.v" 5
status=0
shift_check "$work/broken.v" "$work/run" || status=$?
if [ "$status" = 1 ] && "$python" -c 'import json, sys; sys.exit(json.load(open(sys.argv[1])) != [{"chain": 5, "traced": False, "shifted": False}])' "$work/run/failed_chains.json"; then
  echo "selftest passed: the check failed on the cut chain 5 alone"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "selftest FAILED: the check did not fail on chain 5 alone (exit $status)"
echo "0 passed, 1 failed"
exit 1
