#!/bin/sh
# Builds and runs the edge FIFO unit bench: run_fifo.sh TEST SEED [RANDOM_INIT_SEED]
# FIFO_SOURCE=FILE or FLUSH_SOURCE=FILE runs it on another FIFO or flush control,
# such as a bad input in tests/cases/fe.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fe-dev/edge_fifo_tb
fifo=$root/rtl/edge_fifo.v
flush=$root/rtl/flush_control.v
if [ -n "$FIFO_SOURCE" ]; then fifo=$FIFO_SOURCE; build=$build.case; REBUILD=1; fi
if [ -n "$FLUSH_SOURCE" ]; then flush=$FLUSH_SOURCE; build=$build.case; REBUILD=1; fi
if [ ! -x "$build/Vedge_fifo_tb" ] || [ -n "$REBUILD" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module edge_fifo_tb -Mdir "$build" \
    "$root/tb/unit/fe/edge_fifo_tb.sv" "$fifo" "$flush" \
    "$root/rtl/sync_bits.v" "$root/rtl/reset_sync.v" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
fi
init=${3:-0}
"$build/Vedge_fifo_tb" +test="$1" +seed="$2" +verilator+rand+reset+2 +verilator+seed+$((init + 1))
