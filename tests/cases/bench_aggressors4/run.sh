#!/bin/sh
# The top bench built at AGGRESSORS 4: every run of design.json's bench list on rtl/, which
# must pass, and on each patch here, which must fail at least one run.
# Usage: tests/cases/bench_aggressors4/run.sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BENCH_AGGRESSORS4_BUILD:-$root/build/checks/bench_aggressors4}
jobs=${BENCH_AGGRESSORS4_JOBS:-2}
scratch=$(mktemp -d /tmp/bench_aggressors4.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

cannot_run() {
  echo "bench_aggressors4: cannot run, $1"
  exit 2
}

command -v verilator > /dev/null || cannot_run "verilator is not installed"
command -v python3 > /dev/null || cannot_run "python3 is not installed"

runs=$(python3 - "$root/design.json" <<'RUNS'
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs)
RUNS
) || cannot_run "cannot read the bench list of design.json"
[ -n "$runs" ] || cannot_run "design.json lists no bench runs"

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
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DKLUANG_XCE_AGGRESSORS=4 \
    --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module kluang_xce_tb -o bench --x-initial unique --x-assign unique \
    --output-groups "$jobs" --output-split-cfuncs 1000 \
    tb/cells/asap7_cells.v "$rtl/macros/fakeregfile_128x64.v" $sources tb/kluang_xce_tb.sv) \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; cannot_run "Verilator failed, log in $work/build.log"; }
  make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/compile.log" 2>&1 ||
    { tail -20 "$work/compile.log"; cannot_run "the C++ build failed, log in $work/compile.log"; }
}

# Every run of the list on one build, one line each. Sets passed, failed and silent
# to the runs with each outcome; a time-out or a missing verdict counts as silent.
run_all() {
  work=$1
  label=$2
  passed=""
  failed=""
  silent=""
  number=0
  while IFS= read -r plusargs; do
    number=$((number + 1))
    log="$work/run$number.log"
    # plusargs is split into its words on purpose
    (cd "$root" && timeout 300 "$work/obj/bench" +verilator+seed+1 $plusargs) < /dev/null > "$log" 2>&1
    code=$?
    verdict=$(grep -m1 "^BENCH " "$log")
    if [ $code -eq 124 ]; then
      echo "$label $plusargs: no verdict, timed out after 300 s (log $log)"
      silent="$silent [$plusargs]"
    elif echo "$verdict" | grep -q "^BENCH PASS"; then
      echo "$label $plusargs: pass ($(grep -m1 " finished at " "$log"))"
      passed="$passed [$plusargs]"
    elif echo "$verdict" | grep -q "^BENCH FAIL"; then
      echo "$label $plusargs: FAIL, $verdict; $(grep -m1 "^ERROR" "$log")"
      failed="$failed [$plusargs]"
    else
      echo "$label $plusargs: no verdict, exit $code (log $log)"
      silent="$silent [$plusargs]"
    fi
  done <<LIST
$runs
LIST
}

build_bench "$root/rtl" "$build/rtl"
run_all "$build/rtl" "rtl"
[ -n "$silent" ] && cannot_run "no verdict on rtl/ for$silent"
[ -n "$failed" ] && status=1

for mutant in "$here"/*.patch; do
  name=$(basename "$mutant" .patch)
  mkdir -p "$scratch/$name"
  cp -r "$root/rtl" "$scratch/$name/rtl"
  if ! patch -s -p1 -d "$scratch/$name" < "$mutant"; then
    echo "$name: FAIL, the patch does not apply"
    status=1
    continue
  fi
  build_bench "$scratch/$name/rtl" "$build/$name"
  run_all "$build/$name" "$name"
  [ -n "$silent" ] && cannot_run "no verdict on $name for$silent"
  if [ -n "$failed" ]; then
    echo "$name: fails, as it should (failing runs:$failed)"
  else
    echo "$name: FAIL, every run passes on the patched RTL"
    status=1
  fi
done
exit $status
