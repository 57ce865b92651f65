#!/bin/sh
# Power-on reset from random starts on a netlist that must pass and on a released one that must fail.
# Usage: tests/cases/reset_start/run.sh NETLIST RELEASED_NETLIST
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${RESET_START_BUILD:-$root/build/checks/reset_start}
if [ $# -ne 2 ]; then
  echo "usage: tests/cases/reset_start/run.sh NETLIST RELEASED_NETLIST"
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

# The released controllers have no gate reset, so some start must see an fe or proc
# output late: lane_lock or acq_done.
RESET_START_BUILD=$build/released "$root/scripts/reset_start.sh" "$2" > "$scratch/released.log" 2>&1
result=$?
late='^FAIL: start [0-9]*: \(lane_lock\|acq_done\) '
if [ $result -eq 1 ] && grep -q "$late" "$scratch/released.log"; then
  echo "$2: fails, as it should ($(grep -m1 "$late" "$scratch/released.log"))"
else
  cat "$scratch/released.log"
  echo "$2: FAIL, the check exited $result instead of 1 with a late lane_lock or acq_done"
  status=1
fi
exit $status
