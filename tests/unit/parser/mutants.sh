#!/bin/bash
# every mutant must make the testbench fail, and one that passes fails this script
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${TMPDIR:-/tmp}/parser_mutants.$$
status=0

mutate() {
  local name=$1
  local file=$2
  local expression=$3
  rm -rf "$work/$name"
  mkdir -p "$work"
  mkdir -p "$work/$name/rtl"
  cp "$root"/rtl/recon_pkg.sv "$root"/rtl/sync_fifo.sv "$root"/rtl/input_parser.sv "$work/$name/rtl/"
  sed -i "$expression" "$work/$name/rtl/$file"
  if [ -n "$expression" ] && cmp -s "$root/rtl/$file" "$work/$name/rtl/$file"; then
    echo "MUTANT $name: pattern not found"
    status=1
    return
  fi
  if make -s -C "$here" sim RTL="$work/$name/rtl" BUILD="$work/$name/build" SEEDS="1 2" > "$work/$name.log" 2>&1; then
    echo "MUTANT $name: survived" | tee -a "$work/summary"
    status=1
  else
    echo "MUTANT $name: caught ($(grep -h -m1 'ERROR\|FAIL\|stuck' "$work/$name"/build/sim_*.log | head -n 1))"
  fi
}

# the unmutated design must pass first
mutate baseline sync_fifo.sv ''
if grep -q '^MUTANT baseline: survived' "$work/summary"; then
  echo "BASELINE: passes"
  status=0
else
  echo "BASELINE: fails, mutants not meaningful"
  exit 1
fi

mutate ext_first input_parser.sv "s/assign head_is_coef = coef_left != '0;/assign head_is_coef = (ext_left == '0) \\& (coef_left != '0);/"
mutate no_hold input_parser.sv 's/in_ready_q <= ~hold & ~config_offered & /in_ready_q <= /; s/in_ready_q <= ~hold_if_idle & /in_ready_q <= /'
mutate coef_count input_parser.sv "s/coef_left - 11'd7/coef_left - 11'd6/"
mutate clk_en_no_valid input_parser.sv 's/assign clk_en = in_valid | /assign clk_en = /'
mutate config_busy input_parser.sv 's/queues_empty & tile_idle;/queues_empty;/'
mutate ext_part input_parser.sv "s/(ext_part == 2'd2)/(ext_part == 2'd3)/"
mutate ready_reset input_parser.sv "s/in_ready_q <= 1'b1;/in_ready_q <= 1'b0;/"
mutate fifo_full sync_fifo.sv "s/in_ready <= ~fill_next\[DEPTH-1\];/in_ready <= 1'b1;/"

rm -rf "$work"
exit $status
