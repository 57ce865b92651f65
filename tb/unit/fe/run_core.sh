#!/bin/sh
# Builds and runs the fe_core unit bench: run_core.sh TEST SEED
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fe-dev/fe_core_tb
sources="$root/rtl/fe_core.v $root/rtl/lane_port.v $root/rtl/lane_checker.v $root/rtl/slot_crossbar.v $root/rtl/aggressor_aligner.v"
if [ -n "$CORE_SOURCES" ]; then sources=$CORE_SOURCES; build=$build.case; REBUILD=1; fi
if [ ! -x "$build/Vfe_core_tb" ] || [ -n "$REBUILD" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module fe_core_tb -Mdir "$build" \
    "$root/tb/unit/fe/fe_core_tb.sv" $sources > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
fi
"$build/Vfe_core_tb" +test="$1" +seed="$2"
