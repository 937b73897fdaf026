#!/bin/bash
# unbounded check (abc pdr) of the tile in SCOPE, passing on the verdict EXPECT
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/writeback}
owed=$1
expect=$2
scope=${3:-units}
limit=${TIME_LIMIT:-2400}
work=$build/prove_${scope}_$owed
mkdir -p "$work"

files=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.endswith("clock_gate.sv")))' "$root/design.json")
files=$(for f in $files; do echo -n "$root/$f "; done)

# the same store cuts as the bounded check
stores="tile_formal/dut.u_edge.u_above_chroma.u_macro.mem tile_formal/dut.u_edge.u_above_luma.u_macro.mem
  tile_formal/dut.u_edge.u_corner.a_sample tile_formal/dut.u_edge.u_corner.b_sample
  tile_formal/dut.u_edge.u_left_store.cb tile_formal/dut.u_edge.u_left_store.cr tile_formal/dut.u_edge.u_left_store.luma
  tile_formal/dut.u_pred.u_cfl.u_cfl_store.u_macro.mem tile_formal/dut.u_recon.pair_sum
  tile_formal/dut.u_itx.g_store[0].u_transpose.u_macro.mem tile_formal/dut.u_itx.g_store[1].u_transpose.u_macro.mem
  tile_formal/dut.u_itx.g_store[2].u_transpose.u_macro.mem tile_formal/dut.u_itx.g_store[3].u_transpose.u_macro.mem"

# Every output of a cut unit becomes a free value, which only adds behaviour. Where the parser is cut, the
# descriptor and configuration that it hands on are assumed, and scope inputs checks them.
itx="txh_ready_unit coef_ready_unit res_valid res itx_idle itx_clk_en"
parser="cfg cfg_applied cfg_pending parser_idle parser_clk_en in_ready_q desc_valid desc txh_valid txh coef_valid coef
  ext_valid ext_sample"
case "$scope" in
  # a possible start with OWED entries owed
  units)
    define="-D INPUT_ASSUMED"
    tops="--top owed_check_bind --top owed_input_bind"
    cut="$itx $parser"
    ;;
  # a narrower family, every block at x 0 and y 0
  place)
    define="-D INPUT_ASSUMED -D ONE_PLACE"
    tops="--top owed_check_bind --top owed_input_bind"
    cut="$itx $parser"
    ;;
  # the assumed descriptors and configuration, on the tile with its parser
  inputs)
    define=""
    tops="--top owed_input_bind"
    cut="$itx"
    ;;
  *)
    echo "FAIL: unknown scope $scope"
    exit 1
    ;;
esac
units=""
for w in $cut; do
  units="$units tile_formal/w:dut.$w"
done

if ! TMPDIR=/tmp yosys -q -l "$work/model.log" -p "
    read_slang -D OWED=$owed $define $files $root/sim/*.sv $here/clock_gate_wire.sv $here/tile_formal.sv --top tile_formal $tops
    prep -top tile_formal
    cutpoint $(echo $stores) $units
    opt_clean
    tee -o $work/stat.txt stat
    async2sync
    chformal -assume -early
    formalff -setundef -clk2ff -ff2anyinit -hierarchy
    chformal -live -fair -cover -remove
    opt_clean
    setundef -undriven -anyseq
    opt -fast
    delete */t:\$print
    formalff -assume
    flatten
    setundef -undriven -anyseq
    setattr -unset keep
    delete -output
    opt -full
    techmap
    opt -fast
    memory_map -formal
    formalff -clk2ff -ff2anyinit
    simplemap
    dffunmap
    aigmap
    opt_clean
    write_aiger -I -B -zinit -no-startoffset $work/tile.aig" > /dev/null 2>&1; then
  grep -i 'error' "$work/model.log" | head -n 20
  echo "FAIL: model"
  exit 1
fi

# property directed reachability, with localization abstraction when ABSTRACT is 1
options=""
if [ "${ABSTRACT:-0}" = 1 ]; then
  options="-t"
fi
begin=$(date +%s)
(ulimit -v 6000000
 timeout $((limit + 120)) yosys-abc -c "read_aiger $work/tile.aig; fold; strash; &get; &scl; &scorr; &put; dc2; print_stats;
     pdr -v $options -T $limit; print_status" > "$work/pdr.log" 2>&1)
seconds=$(( $(date +%s) - begin ))
frame=$(grep -oE '^ *[0-9]+ :' "$work/pdr.log" | tail -n 1 | tr -dc '0-9')

if grep -q 'Property proved' "$work/pdr.log"; then
  status=PASS
elif grep -qE 'was asserted in frame|Output 0 of miter .* was asserted' "$work/pdr.log"; then
  status=FAIL
  grep -oE 'was asserted in frame [0-9]+' "$work/pdr.log" | tail -n 1
else
  status=UNDECIDED
fi
echo "owed $owed, $scope: ${status} after $seconds s, last frame ${frame:-none}"
if [ "$status" = UNDECIDED ]; then
  echo "FAIL: no verdict within $limit s"
  exit 1
fi
if [ "$status" != "$expect" ]; then
  echo "FAIL: expected $expect"
  exit 1
fi
if [ "$status" = PASS ]; then
  echo "PASS: proved"
else
  echo "PASS: found, as expected"
fi
