#!/bin/sh
# The lane register distance check on a placed database with every port register moved
# beside its pin (must pass), with one of them 30 um away (must fail) and on a missing
# database (must report that it can't measure).
# Usage: DATABASE=build/kluang_xce/results/asap7/kluang_xce/base/3_place.odb tests/cases/lane_register_distance/run.sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ -z "${DATABASE:-}" ] || [ ! -f "$DATABASE" ]; then
  echo "lane_register_distance cases: no placed database (DATABASE=${DATABASE:-})"
  exit 2
fi
log=$(mktemp /tmp/lane_register_distance.XXXXXX)
trap 'rm -f "$log"' EXIT
status=0

for case in all_registers_in one_register_out no_database; do
  case $case in
    all_registers_in) expected=0 message="lane_register_distance: PASS, 0 of 480 beyond 20 um" ;;
    one_register_out) expected=1 message="lane_register_distance: FAIL, 1 of 480 beyond 20 um, .*(lane_data\[100\]," ;;
    no_database) expected=2 message="lane_register_distance: cannot measure: no database" ;;
  esac
  if [ $case = no_database ]; then
    DATABASE=$log.missing.odb openroad -exit -no_init -threads 2 "$root/scripts/lane_register_distance.tcl" > "$log" 2>&1
  else
    DATABASE=$DATABASE EDIT=$here/$case.tcl openroad -exit -no_init -threads 2 \
      "$root/scripts/lane_register_distance.tcl" > "$log" 2>&1
  fi
  result=$?
  if [ $result -eq $expected ] && grep -q "$message" "$log"; then
    echo "$case: exit $result, as it should ($(grep '^lane_register_distance:' "$log"))"
  else
    echo "$case: exit $result, $expected expected"
    grep -E '^lane_register_distance:|beyond|ERROR' "$log" | head -5
    status=1
  fi
done
exit $status
