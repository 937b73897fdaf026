#!/bin/bash
# every mutant must make the testbench fail, and one that passes fails this script
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${TMPDIR:-/tmp}/recon_mutants.$$
status=0

mutate() {
  local name=$1
  local file=$2
  local expression=$3
  rm -rf "$work/$name"
  mkdir -p "$work"
  mkdir -p "$work/$name/rtl"
  cp "$root"/rtl/recon_pkg.sv "$root"/rtl/sync_fifo.sv "$root"/rtl/reconstruction.sv "$work/$name/rtl/"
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

mutate clip_high reconstruction.sv "s/10'd1023 : 10'd255;/10'd1023 : 10'd511;/"
mutate clip_low reconstruction.sv 's/if (below_zero\[i\]) begin/if (1'"'"'b0) begin/'
mutate tag_order reconstruction.sv 's/pred_head.y\[5:0\], pred_head.x\[5:0\]/pred_head.x[5:0], pred_head.y[5:0]/'
mutate wb_ahead reconstruction.sv "s/(~wb_head_paired | (cfl_credit != '0))/1'b1/"
mutate pair_slot reconstruction.sv 's/assign pred_slot = 16'"'"'(1) << pred_group.y\[5:2\];/assign pred_slot = 16'"'"'(1) << pred_group.y[4:1];/'
mutate mono_ignored reconstruction.sv 's/(pred_head.plane == 2'"'"'d0) & ~cfg.mono;/(pred_head.plane == 2'"'"'d0);/'
mutate clk_en_no_valid reconstruction.sv 's/assign clk_en = pred_valid | res_valid | ~idle;/assign clk_en = ~idle;/'
mutate fifo_full sync_fifo.sv "s/in_ready <= ~fill_next\[DEPTH-1\];/in_ready <= 1'b1;/"

rm -rf "$work"
exit $status
