#!/bin/sh
# Builds and runs the aggressor aligner unit bench: run_aligner.sh SEED [ALIGNER_SOURCE]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fe-dev/aggressor_aligner_tb
source=${2:-$root/rtl/aggressor_aligner.v}
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module aggressor_aligner_tb -Mdir "$build" \
  "$root/tb/unit/fe/aggressor_aligner_tb.sv" "$source" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
"$build/Vaggressor_aligner_tb" +seed="$1"
