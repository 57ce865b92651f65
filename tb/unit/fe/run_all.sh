#!/bin/sh
# Runs every fe unit bench and then checks that each bad input in tests/cases/fe fails
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/fe
passed=0
failed=0

check() {
  if "$@" 2>&1 | tail -n 8 | grep -q "^BENCH PASS"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL: $*"
  fi
}

expect_fail() {
  if "$@" 2>&1 | grep -q "BENCH FAIL"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "NOT CAUGHT: $*"
  fi
}

REBUILD=1 "$here/run_core.sh" bins 1 > /dev/null 2>&1
for seed in 1 2 3 4 5; do
  check "$here/run_core.sh" bins $seed
  check "$here/run_core.sh" prbs $seed
  check "$here/run_aligner.sh" $seed
done
REBUILD=1 "$here/run_fifo.sh" ratio 1 > /dev/null 2>&1
for seed in 1 2 3 4 5 6 7 8 9 10; do
  for test in ratio resets sweep start; do
    check "$here/run_fifo.sh" $test $seed $((seed * 5))
  done
done
check "$here/run_fifo.sh" wrap 1 1

core="$root/rtl/fe_core.v $root/rtl/lane_port.v $root/rtl/lane_checker.v $root/rtl/slot_crossbar.v $root/rtl/aggressor_aligner.v"
expect_fail env CORE_SOURCES="$(echo $core | sed "s#$root/rtl/fe_core.v#$root/tests/cases/fe/fe_core_short_holdoff.v#")" "$here/run_core.sh" bins 1
expect_fail env CORE_SOURCES="$(echo $core | sed "s#$root/rtl/lane_checker.v#$root/tests/cases/fe/lane_checker_early_unlock.v#")" "$here/run_core.sh" prbs 1
expect_fail "$here/run_aligner.sh" 1 "$root/tests/cases/fe/aggressor_aligner_swapped_transition.v"
expect_fail env FIFO_SOURCE="$root/tests/cases/fe/edge_fifo_direct_reset.v" "$here/run_fifo.sh" resets 1 1
expect_fail env FLUSH_SOURCE="$root/tests/cases/fe/flush_control_no_recovery.v" "$here/run_fifo.sh" start 1 1

echo "fe unit benches: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
