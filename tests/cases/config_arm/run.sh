#!/bin/sh
# The config_arm run of the top bench on rtl/ and on each patch in within_bound/, which must
# pass, and on each patch here, which must fail.
# Usage: tests/cases/config_arm/run.sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${CONFIG_ARM_BUILD:-$root/build/checks/config_arm}
jobs=${CONFIG_ARM_JOBS:-3}
scratch=$(mktemp -d /tmp/config_arm.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

cannot_run() {
  echo "config_arm: cannot run, $1"
  exit 2
}

command -v verilator > /dev/null || cannot_run "verilator is not installed"

# bench build with the project's cell and SRAM models
build_bench() {
  rtl=$1
  work=$2
  sources=$(python3 - "$root/design.json" "$rtl" <<'SOURCES'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)))
SOURCES
  ) || cannot_run "cannot read design.json"
  rm -rf "$work"
  mkdir -p "$work" || cannot_run "cannot create $work"
  (cd "$root" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module kluang_xce_tb -o bench --x-initial unique --x-assign unique \
    --output-groups "$jobs" --output-split-cfuncs 1000 \
    tb/cells/asap7_cells.v "$rtl/macros/fakeregfile_128x64.v" $sources tb/kluang_xce_tb.sv) \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; cannot_run "Verilator failed, log in $work/build.log"; }
  make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/compile.log" 2>&1 ||
    { tail -20 "$work/compile.log"; cannot_run "the C++ build failed, log in $work/compile.log"; }
}

# the verdict line of one run: 0 pass, 1 fail, 2 none
run_bench() {
  work=$1
  (cd "$root" && timeout 300 "$work/obj/bench" +verilator+seed+1 +test=config_arm) > "$work/run.log" 2>&1
  grep -E "^(fe_clk|ERROR|BENCH)" "$work/run.log" | head -12
  if grep -q "^BENCH PASS" "$work/run.log"; then
    return 0
  elif grep -q "^BENCH FAIL" "$work/run.log"; then
    return 1
  fi
  return 2
}

# a copy of rtl/ with one patch, built; 1 when the patch does not apply
build_patched() {
  mutant=$1
  name=$2
  mkdir -p "$scratch/$name"
  cp -r "$root/rtl" "$scratch/$name/rtl"
  patch -s -p1 -d "$scratch/$name" < "$mutant" || return 1
  build_bench "$scratch/$name/rtl" "$build/$name"
}

build_bench "$root/rtl" "$build/rtl"
run_bench "$build/rtl"
result=$?
if [ $result -eq 0 ]; then
  echo "rtl: pass, as it should"
elif [ $result -eq 1 ]; then
  echo "rtl: FAIL, the run reports errors"
  status=1
else
  cannot_run "no verdict on rtl/, log in $build/rtl/run.log"
fi

for mutant in "$here"/*.patch; do
  name=$(basename "$mutant" .patch)
  if ! build_patched "$mutant" "$name"; then
    echo "$name: FAIL, the patch does not apply"
    status=1
    continue
  fi
  run_bench "$build/$name"
  result=$?
  accepted='^ERROR .* was accepted, the bound is'
  if [ $result -eq 1 ] && grep -q "$accepted" "$build/$name/run.log"; then
    echo "$name: fails, as it should ($(grep -m1 "$accepted" "$build/$name/run.log"))"
  elif [ $result -eq 1 ]; then
    echo "$name: FAIL, the run fails but accepts no arm inside the window"
    status=1
  elif [ $result -eq 0 ]; then
    echo "$name: FAIL, the run passes on the patched RTL"
    status=1
  else
    cannot_run "no verdict on $name, log in $build/$name/run.log"
  fi
done

for boundary in "$here"/within_bound/*.patch; do
  name=within_bound_$(basename "$boundary" .patch)
  if ! build_patched "$boundary" "$name"; then
    echo "$name: FAIL, the patch does not apply"
    status=1
    continue
  fi
  run_bench "$build/$name"
  result=$?
  if [ $result -eq 0 ]; then
    echo "$name: passes, as it should"
  elif [ $result -eq 1 ]; then
    echo "$name: FAIL, the run rejects RTL that meets the bound"
    status=1
  else
    cannot_run "no verdict on $name, log in $build/$name/run.log"
  fi
done
exit $status
