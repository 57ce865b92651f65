#!/bin/sh
# The clock tree script on bad inputs: tests/cases/clock_tree/run.sh DATABASE
# A register delayed by eight buffers must be reported as the latest sink with a skew
# miss, and a missing database must stop the script as unmeasurable (exit 2).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
database=${1:?database with a built tree}
out=${TMPDIR:-/tmp}/clock_tree_cases.$$
mkdir -p "$out"
status=0

DATABASE="$database" CORNER=slow EDIT="$root/tests/cases/clock_tree/late_leaf.tcl" \
  openroad -exit -no_init -threads 4 "$root/scripts/clock_tree.tcl" > "$out/late_leaf.log" 2>&1
code=$?
fe=$(grep "^fe_clk " "$out/late_leaf.log")
skew=$(echo "$fe" | sed -n 's/.* skew *\([0-9.]*\) ps.*/\1/p')
if [ $code -eq 1 ] && echo "$fe" | grep -q MISSED && [ -n "$skew" ] && \
   awk "BEGIN { exit !($skew > 80) }" && grep -A1 "^fe_clk " "$out/late_leaf.log" | grep -q "latest .*u_lane_port"; then
  echo "late_leaf: failed as it must (fe_clk skew $skew ps)"
else
  echo "late_leaf: NOT caught (exit $code): $fe"
  status=1
fi

DATABASE="$out/missing.odb" CORNER=slow openroad -exit -no_init "$root/scripts/clock_tree.tcl" > "$out/missing.log" 2>&1
code=$?
if [ $code -eq 2 ]; then
  echo "missing database: stopped as unmeasurable"
else
  echo "missing database: exit $code, not 2"
  status=1
fi

rm -rf "$out"
exit $status
