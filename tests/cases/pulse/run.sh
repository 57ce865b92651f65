#!/bin/sh
# The pulse check on a netlist and on the RTL, which must pass, and on broken copies of
# each, which must fail with their own message. Usage: tests/cases/pulse/run.sh NETLIST
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
netlist=$(cd "$(dirname "${1:?netlist}")" && pwd)/$(basename "$1")
base=${PULSE_BUILD:-$root/build/pulse}/cases
mkdir -p "$base" || exit 1
status=0

expect() {
  name=$1
  expected_status=$2
  expected=$3
  shift 3
  log=$base/$name.log
  PULSE_BUILD=$base/$name "$@" > "$log" 2>&1
  result=$?
  if [ $result -eq "$expected_status" ] && grep -q -- "$expected" "$log"; then
    echo "$name: exit $result as expected ($(grep -m1 -- "$expected" "$log"))"
  else
    echo "$name: exit $result, expected $expected_status with '$expected', log in $log"
    grep -E '^(FAIL|ERROR|PULSE CHECK)' "$log" | head -n 5
    status=1
  fi
}

# as built
expect netlist 0 "^PULSE CHECK PASS" "$root/scripts/pulse_check.sh" --netlist "$netlist"
expect rtl 0 "^PULSE CHECK PASS" "$root/scripts/pulse_check.sh" --rtl

# Broken netlists fail within the first sessions of any run, so one run each is enough.
for case in fe_scan_gate_open proc_func_gate_and host_or_renamed; do
  case $case in
    fe_scan_gate_open) expected="^FAIL pulse_tb.fe_monitor: pulse from .* is not a whole clock pulse" ;;
    proc_func_gate_and) expected="^FAIL pulse_tb.proc_monitor: pulse from .* is not a whole clock pulse" ;;
    host_or_renamed) expected='^FAIL: no instance \\u_host_clock.u_clock_or.u_or' ;;
  esac
  mkdir -p "$base/$case"
  if ! python3 "$here/make_bad.py" "$case" "$netlist" "$base/$case/bad.v"; then
    echo "$case: could not make the broken netlist"
    status=1
    continue
  fi
  expect "$case" 1 "$expected" env PULSE_RUNS=fe:941:941:8000 "$root/scripts/pulse_check.sh" --netlist "$base/$case/bad.v"
done

# broken controllers in the RTL
expect rtl_cut_pulse 1 "^FAIL pulse_tb.fe_monitor: pulse from .* is not a whole clock pulse" \
  "$root/scripts/pulse_check.sh" --rtl --controller "$root/tests/cases/clock_controller_cut_pulse.v"
expect rtl_extra_pulse 1 "^FAIL capture: fe functional pulses" \
  "$root/scripts/pulse_check.sh" --rtl --controller "$root/tests/cases/clock_controller_extra_pulse.v"
exit $status
