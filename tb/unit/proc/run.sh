#!/bin/sh
# Proc unit testbenches on Icarus and Verilator; the fault runs must fail
set -u
cd "$(dirname "$0")/../../.."
build=${PROC_BUILD:-build/proc-dev/unit}
mkdir -p $build
status=0

rtl="rtl/proc_core.v rtl/acquisition_control.v rtl/register_responder.v rtl/bin_readout.v
     rtl/tie_squarer.v rtl/distribution_registers.v rtl/bin_bank.v rtl/sram_128x64.v
     rtl/macros/fakeregfile_128x64.v"

check() {
  expected=$1
  name=$2
  shift 2
  "$@" > $build/$name.log 2>&1
  last=$(grep -E "^BENCH (PASS|FAIL)" $build/$name.log | tail -1)
  case "$expected:$last" in
    pass:"BENCH PASS"*|fail:"BENCH FAIL"*) echo "ok      $name: $last" ;;
    *) echo "WRONG   $name: expected $expected, got '$last'"; status=1 ;;
  esac
}

for bench in tie_squarer bin_bank proc_core; do
  if ! iverilog -g2005 -o $build/$bench.vvp tb/unit/proc/${bench}_tb.v $rtl > $build/$bench.iverilog.log 2>&1; then
    echo "WRONG   $bench: Icarus build failed"
    status=1
  fi
  if ! verilator --binary --timing -j ${PROC_JOBS:-4} -Wno-fatal -Wno-lint -Wno-INITIALDLY --top-module ${bench}_tb \
      -Mdir $build/$bench tb/unit/proc/${bench}_tb.v $rtl > $build/$bench.verilator.log 2>&1; then
    echo "WRONG   $bench: Verilator build failed"
    status=1
  fi
done

check pass icarus_tie_squarer vvp -n $build/tie_squarer.vvp
check pass verilator_tie_squarer $build/tie_squarer/Vtie_squarer_tb

for seed in 1 2 3; do
  check pass icarus_bin_bank_seed$seed vvp -n $build/bin_bank.vvp +seed=$seed
  check pass icarus_proc_core_seed$seed vvp -n $build/proc_core.vvp +seed=$seed
done
check pass verilator_bin_bank $build/bin_bank/Vbin_bank_tb
check pass verilator_proc_core $build/proc_core/Vproc_core_tb

for fault in result oldest; do
  check fail icarus_bin_bank_fault_$fault vvp -n $build/bin_bank.vvp +fault=$fault
  check fail verilator_bin_bank_fault_$fault $build/bin_bank/Vbin_bank_tb +fault=$fault
done
for fault in forward drain fe_ready; do
  check fail icarus_proc_core_fault_$fault vvp -n $build/proc_core.vvp +fault=$fault
  check fail verilator_proc_core_fault_$fault $build/proc_core/Vproc_core_tb +fault=$fault
done

exit $status
