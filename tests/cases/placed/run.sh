#!/bin/sh
# Runs the placed-design check with a constraint that matches nothing; it must fail
# and name the constraint. Usage: tests/cases/placed/run.sh PLACED_ODB
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$(mktemp /tmp/check_placed.XXXXXX)
trap 'rm -f "$log"' EXIT
DATABASE=$1 SDC=$here/unmatched_port.sdc openroad -exit -no_init -threads 4 "$root/scripts/check_placed.tcl" > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "check_placed passed a constraint that matches nothing"
  exit 1
fi
if ! grep -q "check_placed: FAIL SDC: .*lane_spare" "$log"; then
  echo "check_placed failed without naming the unmatched constraint:"
  grep "check_placed" "$log" | head -5
  exit 1
fi
echo "check_placed failed on the unmatched constraint, as it should"
