#!/bin/sh
# The release files' own checks on good and bad inputs: the build-path check
# (scripts/views/check_no_paths.py) and the date fixing of GDS and SPEF views
# (scripts/views/fixed_dates.py). Each bad input must fail with its own message.
# Usage: tests/cases/release/run.sh [NETLIST...]  (netlists of this checkout that must hold no path)
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
scripts=$root/scripts/views
work=$(mktemp -d /tmp/release_cases.XXXXXX)
trap 'rm -rf "$work"' EXIT
status=0

expect() {
  name=$1 wanted=$2 pattern=$3
  shift 3
  "$@" > "$work/log" 2>&1
  result=$?
  if [ $result -eq "$wanted" ] && grep -q -- "$pattern" "$work/log"; then
    echo "$name: exited $result, as it should ($(grep -m1 -- "$pattern" "$work/log"))"
  else
    echo "$name: exited $result without '$pattern'"
    tail -5 "$work/log"
    status=1
  fi
}

# build paths: the clean netlist passes; the same netlist with a net named after this
# checkout's path, as r09's netlist had one, fails
expect clean_netlist 0 "PASS" python3 "$scripts/check_no_paths.py" --path "$root" "$here/clean.v"
sed "s|@CHECKOUT@|$root|" "$here/path_in_net_name.v.in" > "$work/path_in_net_name.v"
expect path_in_net_name 1 "FAIL: path_in_net_name.v: holds $root (line 4)" \
  python3 "$scripts/check_no_paths.py" --path "$root" "$here/clean.v" "$work/path_in_net_name.v"
expect missing_view 1 "FAIL: .*missing" python3 "$scripts/check_no_paths.py" --path "$root" "$work/none.v"
for netlist in "$@"; do
  expect "$(basename "$netlist")" 0 "PASS" python3 "$scripts/check_no_paths.py" --path "$root" "$netlist"
done

# GDS dates: a stream with dates comes out with zeros there and is otherwise unchanged;
# a stream cut short and one without ENDLIB fail
python3 "$here/make_gds.py" "$work/dated.gds" "$work/dated_zero.gds" "$work/cut.gds" "$work/no_endlib.gds"
expect dated.gds 0 "2 date records set to zero" python3 "$scripts/fixed_dates.py" gds "$work/dated.gds" "$work/fixed.gds"
expect fixed_equals_zero_dated 0 "same bytes" sh -c "cmp '$work/fixed.gds' '$work/dated_zero.gds' && echo same bytes"
expect cut.gds 1 "FAIL: record header cut short at byte 98" python3 "$scripts/fixed_dates.py" gds "$work/cut.gds" "$work/out.gds"
expect no_endlib.gds 1 "FAIL: no ENDLIB record" python3 "$scripts/fixed_dates.py" gds "$work/no_endlib.gds" "$work/out.gds"

# SPEF date: one *DATE line is fixed; a header with two fails
expect dated.spef 0 "DATE fixed" python3 "$scripts/fixed_dates.py" spef "$here/dated.spef" "$work/fixed.spef"
expect fixed_spef_date 0 'not recorded' grep '^\*DATE' "$work/fixed.spef"
expect two_dates.spef 1 "FAIL: 2 \*DATE lines" python3 "$scripts/fixed_dates.py" spef "$here/two_dates.spef" "$work/out.spef"
exit $status
