#!/bin/sh
# Bad inputs of the hand-off SDC generator and check, each of which must be rejected with its own message.
# Usage: tests/cases/handoff_sdc/run.sh RESULTS SIGNOFF_OUT [WORK]
set -u
if [ $# -lt 2 ] || [ ! -f "$1/6_final.odb" ] || [ ! -f "$2/report.json" ]; then
  echo "usage: tests/cases/handoff_sdc/run.sh RESULTS SIGNOFF_OUT [WORK]"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
results=$(cd "$1" && pwd)
signoff_out=$(cd "$2" && pwd)
work=${3:-$root/build/checks/handoff_sdc}
mkdir -p "$work"
work=$(cd "$work" && pwd)
threads=${HANDOFF_THREADS:-4}
scripts=$root/scripts/handoff_sdc
status=0

# expect CASE PATTERN COMMAND...: the command must exit 1 and print PATTERN
expect() {
  name=$1
  pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  result=$?
  if [ $result -eq 1 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "$name: rejected, as it should be ($(grep -m1 -- "$pattern" "$work/$name.log" | cut -c1-160))"
  else
    tail -20 "$work/$name.log"
    echo "$name: FAIL, exit $result without '$pattern'"
    status=1
  fi
}

write() {
  python3 "$scripts/write_views.py" --odb "$results/6_final.odb" --spef "$results/6_final.spef" \
    --netlist "$results/6_final.v" \
    --out "$work/views" --work "$work/write" --jobs "$threads" "$@"
}

check() {
  python3 "$scripts/check_views.py" --signoff-out "$signoff_out" --odb "$results/6_final.odb" \
    --work "$work/check" --jobs "$threads" "$@"
}

# generator: a crossing and an exception without a written reason
expect crossing_no_reason "\[\[crossing\]\] 1 (from u_fe_load.request) has no reason" \
  write --config "$here/crossing_no_reason.toml"
expect no_mode "no \[\[mode\]\] in it or its includes" \
  write --config "$here/no_mode.toml"
expect func_no_reason "func_no_reason.sdc:7: set_case_analysis has no written reason" \
  write --modes func --sdc "func=$here/func_no_reason.sdc"

# check: a layout other than the one sign-off timed (the placed start database)
expect other_layout "is not the layout sign-off timed" \
  check --views "$work/views" --odb "$(dirname "$results")/base/3_place.odb"

# check: a view that still needs the helper
expect source_helper "func.sdc:[0-9]*: names the sign-off helper" \
  check --sdc "func=$root/constraints/func.sdc"

# check: a lane input budget 12 ps short, which moves the 480 lane port paths (in r08 the worst
# setup path of func is one of them)
expect func_input_delay "func SS: .* 0 untimed, 0 more, [1-9][0-9]* off by more than 1.0 ps" \
  check --sdc "func=$here/func_input_delay.sdc"

# check: a dropped hold exception on crossings into fe_clk, which leaves the worst hold slack as
# it was, so only the endpoints tell
expect capture_hold_crossing "capture FF: .* 0 untimed, [1-9][0-9]* more," \
  check --sdc "capture=$here/capture_hold_crossing.sdc"

exit $status
