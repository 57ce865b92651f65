#!/bin/sh
# The ECO's netlist comparison (scripts/eco/cone_diff.py) on small netlists: a register
# that gains an asynchronous reset must give exactly the expected edits, and each bad
# case must fail with its own message.
# Usage: tests/cases/eco/run.sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
work=$(mktemp -d /tmp/eco_cases.XXXXXX)
trap 'rm -rf "$work"' EXIT
status=0

liberty=""
for group in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
  SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib; do
  if [ ! -f "$libraries/asap7sc7p5t_$group" ]; then
    echo "eco cases: cannot run, no $libraries/asap7sc7p5t_$group"
    exit 1
  fi
  liberty="$liberty $libraries/asap7sc7p5t_$group"
done

expect() {
  name=$1 wanted=$2 pattern=$3 new=$4
  python3 "$root/scripts/eco/cone_diff.py" --old "$here/start.v" --new "$new" --liberty $liberty \
    --edits "$work/$name.tcl" > "$work/$name.log" 2>&1
  result=$?
  if [ $result -eq "$wanted" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "$name: exited $result, as it should ($(grep -m1 -- "$pattern" "$work/$name.log"))"
  else
    echo "$name: exited $result without '$pattern'"
    tail -5 "$work/$name.log"
    status=1
  fi
}

expect reset_added 0 "1 registers changed, 1 gates copied" "$here/reset_added.v"
if ! diff "$here/expected_reset_added.txt" "$work/reset_added.log" > "$work/diff.log"; then
  echo "reset_added: the edits differ from expected_reset_added.txt"
  cat "$work/diff.log"
  status=1
fi
expect register_added 1 "FAIL: 0 registers of the old netlist and 1 of the new one have no partner (first u_core.extra)" "$here/register_added.v"
expect output_changed 1 "FAIL: 1 output ports change their logic (first y)" "$here/output_changed.v"
expect unchanged 1 "FAIL: no register changed" "$here/start.v"
sed 's/AND2x2_ASAP7_75t_L/AND2x2_UNKNOWN/' "$here/start.v" > "$work/unknown_cell.v"
expect unknown_cell 1 "FAIL: .*cell AND2x2_UNKNOWN is in no Liberty file" "$work/unknown_cell.v"
exit $status
