#!/bin/sh
# The cell mix check on a database as it is, which must pass, and with half its LVT
# cells swapped to SLVT, which must fail. Usage: tests/cases/cell_mix/run.sh DATABASE
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
database=${1:?database}
log=$(mktemp /tmp/cell_mix.XXXXXX)
trap 'rm -f "$log"' EXIT
status=0

DATABASE=$database openroad -exit -no_init -threads 2 "$root/scripts/cell_mix.tcl" > "$log" 2>&1
result=$?
if [ $result -eq 0 ]; then
  echo "as built: $(grep '^cell_mix:' "$log")"
else
  echo "as built: cell_mix exited $result"
  grep -A6 '^cell mix' "$log"
  grep '^cell_mix:' "$log"
  status=1
fi

DATABASE=$database EDIT=$here/slvt_swap.tcl openroad -exit -no_init -threads 2 "$root/scripts/cell_mix.tcl" > "$log" 2>&1
result=$?
if [ $result -eq 1 ] && grep -q '^cell_mix: SLVT share .* over the limit' "$log"; then
  echo "slvt_swap: failed, as it should ($(grep '^cell_mix:' "$log"))"
else
  echo "slvt_swap: cell_mix exited $result without the expected message"
  grep '^cell_mix:' "$log"
  status=1
fi
exit $status
