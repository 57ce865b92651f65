#!/bin/sh
# The outline check on a floorplan database as it is, which must pass, and on edits of
# it that must each fail with their own message.
# Usage: tests/cases/outline/run.sh 2_FLOORPLAN_ODB
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
database=${1:?floorplan database}
log=$(mktemp /tmp/outline.XXXXXX)
trap 'rm -f "$log"' EXIT
status=0

DATABASE=$database openroad -exit -no_init -threads 2 "$root/scripts/outline.tcl" > "$log" 2>&1
result=$?
if [ $result -eq 0 ]; then
  echo "as built: $(grep '^outline:' "$log")"
else
  echo "as built: outline exited $result"
  grep -E '^(MISS|outline:)' "$log"
  status=1
fi

for case in die_stretched sram_off_grid cells_grown; do
  case $case in
    die_stretched) expected="MISS  die aspect" ;;
    sram_off_grid) expected="MISS  .* is off the 2.16 um grid" ;;
    cells_grown) expected="MISS  starting utilization" ;;
  esac
  DATABASE=$database EDIT=$here/$case.tcl openroad -exit -no_init -threads 2 "$root/scripts/outline.tcl" > "$log" 2>&1
  result=$?
  if [ $result -eq 1 ] && grep -q "^$expected" "$log"; then
    echo "$case: failed, as it should ($(grep -m1 "^$expected" "$log"))"
  else
    echo "$case: outline exited $result without '$expected'"
    grep -E '^(MISS|outline:)' "$log"
    status=1
  fi
done
exit $status
