#!/bin/sh
# Host, clocking and reset unit tests: tb/unit/host/run.sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
build=${HOST_BUILD:-build/host-dev}
mkdir -p "$build"
status=0

# pulse check, and the broken controllers that it must reject
tb/unit/host/pulse_check.sh rtl/clock_controller.v || status=1
for broken in tests/cases/clock_controller_*.v; do
  if tb/unit/host/pulse_check.sh "$broken" > "$build/$(basename "$broken" .v).log" 2>&1; then
    echo "FAIL: the pulse check passed $broken"
    status=1
  else
    echo "pulse check rejects $broken: $(grep -c '^FAIL' "$build"/pulse_check_*.log | awk -F: '{ n += $2 } END { print n }') failing checks"
  fi
done

# register port and resets against stand-ins of the cores
host_sources="tb/unit/host/host_port_tb.v tb/unit/host/fe_core_stub.v tb/unit/host/edge_fifo_stub.v
  tb/unit/host/proc_core_stub.v tb/cells/asap7_cells.v rtl/sync_bits.v rtl/reset_sync.v rtl/clock_gate.v
  rtl/clock_or.v rtl/clock_controller.v rtl/host_clock_switch.v rtl/reset_pipeline.v rtl/load_crossing.v
  rtl/request_crossing.v rtl/status_crossing.v rtl/host_registers.v rtl/kluang_xce.v"
iverilog -g2005 -o "$build/host_port.vvp" $host_sources || status=1
run_port() {
  name=$1
  shift
  vvp -n "$build/host_port.vvp" "$@" > "$build/host_port_$name.log" 2>&1
  if tail -n 3 "$build/host_port_$name.log" | grep -q "^BENCH PASS$" && ! grep -q "FAIL" "$build/host_port_$name.log"; then
    echo "host port $name: $(grep '^host port' "$build/host_port_$name.log")"
  else
    grep "FAIL" "$build/host_port_$name.log" | head -n 5
    echo "FAIL: host port $name, log in $build/host_port_$name.log"
    status=1
  fi
}
run_port fe531_seed1 +fe_period_ps=1882 +seed=1
run_port fe1062_seed2 +fe_period_ps=941 +seed=2
run_port fe700_seed3 +fe_period_ps=1429 +seed=3
# Slow fe and proc clocks (out of the specification) stretch every return to zero.
run_port slower_clocks +fe_period_ps=7000 +proc_period_ps=6000 +remote_limit=40 +seed=4
run_port slow_clocks +fe_period_ps=12000 +proc_period_ps=12000 +remote_limit=80 +seed=5

# status and proc request crossings with a destination reset between the answer and the host's capture
rm -f "$build/crossing_reset.vvp"
iverilog -g2005 -o "$build/crossing_reset.vvp" tb/unit/host/crossing_reset_tb.v rtl/sync_bits.v \
  rtl/status_crossing.v rtl/request_crossing.v > "$build/crossing_reset.log" 2>&1 &&
  vvp -n "$build/crossing_reset.vvp" >> "$build/crossing_reset.log" 2>&1
if tail -n 3 "$build/crossing_reset.log" | grep -q "^BENCH PASS$" && ! grep -q "FAIL" "$build/crossing_reset.log"; then
  grep '^crossing resets' "$build/crossing_reset.log"
else
  grep "FAIL\|rror" "$build/crossing_reset.log" | head -n 5
  echo "FAIL: crossing resets, log in $build/crossing_reset.log"
  status=1
fi

# top with the real cores, four-state
if [ -f rtl/fe_core.v ] && [ -f rtl/edge_fifo.v ] && [ -f rtl/proc_core.v ]; then
  if verilator --lint-only -Wall -Wno-DECLFILENAME --top-module kluang_xce rtl/*.v rtl/macros/*.v tb/cells/asap7_cells.v > "$build/lint_top.log" 2>&1; then
    echo "lint of the top: clean"
  else
    echo "lint of the top: $(grep -c '^%Warning' "$build/lint_top.log") warnings, $(grep -c '^%Error-' "$build/lint_top.log") errors, log in $build/lint_top.log"
    grep -q '^%Error-' "$build/lint_top.log" && status=1
  fi
  iverilog -g2005 -o "$build/top_smoke.vvp" tb/unit/host/top_smoke_tb.v tb/cells/asap7_cells.v rtl/macros/*.v rtl/*.v || status=1
  vvp -n "$build/top_smoke.vvp" > "$build/top_smoke.log" 2>&1
  if tail -n 3 "$build/top_smoke.log" | grep -q "^SMOKE PASS$"; then
    echo "top smoke with the real cores: pass"
  else
    grep "FAIL" "$build/top_smoke.log" | head -n 5
    echo "FAIL: top smoke with the real cores, log in $build/top_smoke.log"
    status=1
  fi
else
  echo "FAIL: the real cores are not in rtl/ yet, so the top is neither linted nor simulated with them"
  status=1
fi

[ $status -eq 0 ] && echo "HOST UNIT TESTS PASS" || echo "HOST UNIT TESTS FAIL"
exit $status
