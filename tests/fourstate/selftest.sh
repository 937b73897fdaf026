#!/bin/bash
# the four-state check must fail, for the reason named, on each of two copies of the design with a fault planted:
#   reset   the FIFO occupancy has lost its reset: unknown control outputs after reset
#   driver  an edge array entry past 30 has lost the driver of its source select (the line that ties it to 0):
#           the entry takes an unknown value, and the case's first 32x32 block does not match
# both copies run side by side
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${TMPDIR:-/tmp}/fourstate_selftest.$$
rm -rf "$work"
mkdir -p "$work"
status=0

plant() {
  local name=$1 file=$2 line=$3
  mkdir -p "$work/$name"
  cp -r "$root/rtl" "$work/$name/rtl"
  sed -i "/^$line\$/d" "$work/$name/rtl/$file"
  if [ "$(diff "$root/rtl/$file" "$work/$name/rtl/$file" | grep -c '^<')" != 1 ]; then
    echo "FAIL: $name: the line to remove is not found once in rtl/$file"
    return 1
  fi
}

plant reset sync_fifo.sv "      fill <= '0;" || status=1
plant driver edge_array.sv "      assign upsampled = 1'b0;" || status=1
if [ $status -ne 0 ]; then
  rm -rf "$work"
  exit 1
fi

for name in reset driver; do
  RTL="$work/$name/rtl" BUILD="$work/$name/build" "$here/run.sh" > "$work/$name/run.log" 2>&1 &
  eval "pid_$name=$!"
done
wait "$pid_reset"
rc_reset=$?
wait "$pid_driver"
rc_driver=$?

check() {
  local name=$1 rc=$2 reason=$3
  if [ "$rc" -eq 0 ]; then
    echo "FAIL: $name: the check passed a design with the fault"
    status=1
  elif ! grep -q "$reason" "$work/$name/build/sim.log" 2>/dev/null; then
    echo "FAIL: $name: the check failed, but not with '$reason'"
    tail -n 5 "$work/$name/run.log"
    status=1
  else
    echo "PASS: $name: the check caught the fault ($(grep -c "$reason" "$work/$name/build/sim.log") lines with '$reason')"
  fi
}
check reset "$rc_reset" "ERROR at .*: unknown control output"
check driver "$rc_driver" "ERROR: case beat"
rm -rf "$work"
exit $status
