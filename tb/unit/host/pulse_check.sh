#!/bin/sh
# Pulse check of the clock controllers: tb/unit/host/pulse_check.sh [CONTROLLER.v]
# Fails on any cut, merged, missing or extra pulse at any of the functional periods.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
controller=${1:-rtl/clock_controller.v}
build=${HOST_BUILD:-build/host-dev}
mkdir -p "$build"
image="$build/pulse_check.vvp"

iverilog -g2005 -o "$image" \
  tb/unit/host/clock_controller_tb.v tb/pulse/pulse_monitor.v tb/cells/asap7_cells.v \
  rtl/sync_bits.v rtl/reset_sync.v rtl/clock_gate.v rtl/clock_or.v \
  "$controller" rtl/host_clock_switch.v || { echo "PULSE CHECK FAIL: $controller does not compile"; exit 1; }

status=0
for period in 941 1000 1333 1883; do
  log="$build/pulse_check_$period.log"
  vvp -n "$image" +period_ps=$period > "$log" 2>&1
  grep -E "^period " "$log"
  if ! tail -n 3 "$log" | grep -q "^PULSE CHECK PASS$" || grep -q "FAIL" "$log"; then
    grep "FAIL" "$log" | head -n 5
    echo "failed at $period ps: $(grep -c FAIL "$log") failing checks, log in $log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PULSE CHECK PASS ($controller)"
else
  echo "PULSE CHECK FAIL ($controller)"
fi
exit $status
