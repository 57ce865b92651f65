#!/bin/sh
# Power-on reset from random starts on a netlist that must pass and on the RTL without the gate reset, which must fail.
# Usage: tests/cases/reset_start/run.sh NETLIST
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${RESET_START_BUILD:-$root/build/checks/reset_start}
if [ $# -ne 1 ]; then
  echo "usage: tests/cases/reset_start/run.sh NETLIST"
  exit 2
fi
scratch=$(mktemp -d /tmp/reset_start.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

RESET_START_BUILD=$build/good "$root/scripts/reset_start.sh" "$1" > "$scratch/good.log" 2>&1
result=$?
if [ $result -eq 0 ]; then
  echo "$1: pass, as it should ($(grep '^reset_start: PASS' "$scratch/good.log"))"
else
  cat "$scratch/good.log"
  echo "$1: FAIL, the check exited $result"
  status=1
fi

# Controllers without the gate reset (gate_reset_removed.patch), so some start must see
# an fe or proc output late: lane_lock or acq_done.
cp -r "$root/rtl" "$scratch/rtl"
if ! patch -s -p1 -d "$scratch" < "$here/gate_reset_removed.patch"; then
  echo "gate_reset_removed.patch: FAIL, does not apply to rtl/"
  exit 1
fi
RESET_START_BUILD=$build/released "$root/scripts/reset_start.sh" --rtl "$scratch/rtl" > "$scratch/released.log" 2>&1
result=$?
late='^FAIL: start [0-9]*: \(lane_lock\|acq_done\) '
if [ $result -eq 1 ] && grep -q "$late" "$scratch/released.log"; then
  echo "RTL without the gate reset: fails, as it should ($(grep -m1 "$late" "$scratch/released.log"))"
else
  cat "$scratch/released.log"
  echo "RTL without the gate reset: FAIL, the check exited $result instead of 1 with a late lane_lock or acq_done"
  status=1
fi
exit $status
