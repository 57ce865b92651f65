#!/bin/sh
# Runs the placed-design check on bad constraints, each of which must fail it with its
# own message. Usage: tests/cases/placed/run.sh PLACED_ODB
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$(mktemp /tmp/check_placed.XXXXXX)
trap 'rm -f "$log"' EXIT
status=0

for case in unmatched_port unclocked_host; do
  case $case in
    unmatched_port) expected="check_placed: FAIL SDC: .*lane_spare" ;;
    unclocked_host) expected="check_placed: FAIL unconstrained endpoint" ;;
  esac
  DATABASE=$1 SDC=$here/$case.sdc openroad -exit -no_init -threads 4 "$root/scripts/check_placed.tcl" > "$log" 2>&1
  if [ $? -eq 0 ]; then
    echo "$case: check_placed passed"
    status=1
  elif ! grep -q "$expected" "$log"; then
    echo "$case: check_placed failed without the expected message:"
    grep "check_placed" "$log" | head -5
    status=1
  else
    echo "$case: check_placed failed, as it should"
  fi
done
exit $status
