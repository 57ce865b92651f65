#!/bin/sh
# Runs the floorplan check on bad copies of a placed design; each copy must fail it.
# Usage: tests/cases/floorplan/run.sh WORK_HOME (a work folder that holds a placed run)
set -u
work=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
results=results/asap7/kluang_xce/base
scratch=$(mktemp -d /tmp/floorplan_check.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

for case in sram_off_grid lanes_swapped missing_placement; do
  case_work=$scratch/$case
  mkdir -p "$case_work/$results"
  cp "$work/$results/1_synth.odb" "$case_work/$results/" || exit 1
  case $case in
    sram_off_grid) expected="is off the 2.16 um grid" ;;
    lanes_swapped) expected="lane 1 pins are not all east of lane 0" ;;
    missing_placement) expected="input 3_place.odb is missing" ;;
  esac
  if [ "$case" != missing_placement ]; then
    CASE=$case GOOD_ODB="$work/$results/3_place.odb" BAD_ODB="$case_work/$results/3_place.odb" \
      openroad -exit -no_init "$here/make_bad.tcl" > "$case_work/make_bad.log" 2>&1 || {
        echo "$case: could not make the bad copy (see $case_work/make_bad.log)"
        status=1
        continue
      }
  fi
  make -C "$root" --no-print-directory check-floorplan WORK_HOME="$case_work" NUM_CORES=1 \
    > "$case_work/check.log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -q "FAIL .*$expected" "$case_work/check.log"; then
    echo "$case: check failed as expected ($(grep -m1 "FAIL .*$expected" "$case_work/check.log"))"
  else
    echo "$case: check did not fail with '$expected'"
    tail -20 "$case_work/check.log"
    status=1
  fi
done
exit $status
