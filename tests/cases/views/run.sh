#!/bin/sh
# The views' checks on good inputs, which must pass, and on bad ones, which must each
# fail with their own message.
# Usage: tests/cases/views/run.sh FINAL_ODB
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
database=${1:?final database}
scripts=$root/scripts/views
lef=$root/views/kluang_xce.lef
table=$root/views/kluang_xce_lane_pins.csv
log=$(mktemp /tmp/views_cases.XXXXXX)
trap 'rm -f "$log" "$log.rpt"' EXIT
status=0

# expect NAME STATUS PATTERN COMMAND...: the command must exit with STATUS and print PATTERN
expect() {
  name=$1 wanted=$2 pattern=$3
  shift 3
  "$@" > "$log" 2>&1
  result=$?
  if [ $result -eq "$wanted" ] && grep -q -- "$pattern" "$log"; then
    echo "$name: exited $result, as it should ($(grep -m1 -- "$pattern" "$log"))"
  else
    echo "$name: exited $result without '$pattern'"
    tail -5 "$log"
    status=1
  fi
}

# LEF check
expect good.lef 0 "PASS" python3 "$scripts/check_lef.py" "$here/good.lef" "$here/ports.v"
expect missing_port.lef 1 "FAIL: 1 ports of the netlist have no pin: data\[1\]" \
  python3 "$scripts/check_lef.py" "$here/missing_port.lef" "$here/ports.v"
expect supply_on_m8.lef 1 "FAIL: supply pin VSS has shapes on M8" \
  python3 "$scripts/check_lef.py" "$here/supply_on_m8.lef" "$here/ports.v"
expect no_m4_obstruction.lef 1 "FAIL: no obstruction on M4" \
  python3 "$scripts/check_lef.py" "$here/no_m4_obstruction.lef" "$here/ports.v"

# lane pin table against the committed LEF
expect kluang_xce_lane_pins.csv 0 "PASS" python3 "$scripts/check_lane_pins.py" "$table" "$lef"
expect lane_pins_swapped.csv 1 "FAIL: lane_data\[0\] is listed at" \
  python3 "$scripts/check_lane_pins.py" "$here/lane_pins_swapped.csv" "$lef"
expect lane_pins_short.csv 1 "FAIL: 1 lane pins of the abstract are not listed: lane_lock\[7\]" \
  python3 "$scripts/check_lane_pins.py" "$here/lane_pins_short.csv" "$lef"

# scan chain report on edits of the final database
for case in open_chain wrong_latch; do
  case $case in
    open_chain) pattern="scan_chains: chain 2 is open" ;;
    wrong_latch) pattern="scan_chains: chain 7: latch scan_hold_7_1 on the chain is no lockup latch" ;;
  esac
  expect $case 1 "$pattern" env DATABASE="$database" REPORT="$log.rpt" EDIT="$here/$case.tcl" \
    openroad -exit -no_init -threads 1 "$scripts/scan_chains.tcl"
done
exit $status
