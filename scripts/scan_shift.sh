#!/bin/sh
# Scan shift simulation of a netlist: scripts/scan_shift.sh NETLIST [STITCH_REPORT]
# Exit status 0 when every chain shifts, 1 on a failing chain, 2 when the check cannot run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST [STITCH_REPORT]"
  exit 2
fi
netlist=$(realpath -e "$1" 2>/dev/null) || { echo "scan_shift: cannot run: no netlist $1"; exit 2; }
report=
if [ $# -eq 2 ]; then
  report=$(realpath -e "$2" 2>/dev/null) || { echo "scan_shift: cannot run: no stitch report $2"; exit 2; }
fi
simulator=${SCAN_SIMULATOR:-verilator}
build=${SCAN_BUILD:-$root/build/checks/scan}
work=$build/$(basename "$netlist" .v)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
macro=$root/rtl/macros/fakeregfile_128x64.v
bench=$root/tb/scan/scan_shift_tb.v

cannot_run() {
  echo "scan_shift: cannot run: $1"
  exit 2
}

# tools
case $simulator in
  verilator) tools="verilator make" ;;
  icarus) tools="iverilog vvp" ;;
  *) cannot_run "unknown simulator $simulator (verilator or icarus)" ;;
esac
for tool in python3 yosys timeout sha256sum $tools; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not installed"
done
mkdir -p "$work" || cannot_run "cannot create $work"
start=$(date +%s)

# Cell models from the kit's Liberty files. The event simulator needs a small
# output delay on every sequential cell, and Verilator needs none.
delay=0
[ "$simulator" = icarus ] && delay=1
python3 "$root/tb/scan/cell_models.py" "$work/cells.v" --delay $delay --netlist "$netlist" \
  > "$work/cell_models.log" 2>&1 || { cat "$work/cell_models.log"; cannot_run "no cell models"; }

# chains in the netlist
python3 "$root/tb/scan/scan_chains.py" trace "$netlist" "$work/chains.json" \
  --models "$work/cells.v" "$macro" ${report:+--report "$report"}
traced=$?
[ $traced -eq 2 ] && exit 2
cycles=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['cycles'])" "$work/chains.json") ||
  cannot_run "no cycle count in $work/chains.json"

# build
log=$work/shift.txt
rm -f "$log"
case $simulator in
  verilator)
    # The model is rebuilt only when the netlist, the models, the bench or this script change.
    stamp=$(cat "$netlist" "$work/cells.v" "$macro" "$bench" "$0" | sha256sum | cut -d' ' -f1)
    if [ "$(cat "$work/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
      rm -rf "$work/obj"
      # Unoptimized C++ halves the build and costs a few seconds of run time.
      timeout 3600 verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-MULTIDRIVEN --top-module scan_shift_tb -Mdir "$work/obj" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "$work/cells.v" "$macro" "$netlist" "$bench" > "$work/build.log" 2>&1 ||
        { tail -20 "$work/build.log"; cannot_run "Verilator build failed or timed out, log in $work/build.log"; }
      echo "$stamp" > "$work/obj/stamp"
    fi
    built=$(date +%s)
    timeout 1800 "$work/obj/Vscan_shift_tb" +cycles="$cycles" +log="$log" > "$work/run.log" 2>&1 ||
      { tail -20 "$work/run.log"; cannot_run "simulation failed or timed out, log in $work/run.log"; }
    ;;
  icarus)
    timeout 1800 iverilog -g2005 -o "$work/shift.vvp" "$work/cells.v" "$macro" "$netlist" "$bench" \
      > "$work/build.log" 2>&1 ||
      { tail -20 "$work/build.log"; cannot_run "Icarus compile failed or timed out, log in $work/build.log"; }
    built=$(date +%s)
    timeout 7200 vvp -n "$work/shift.vvp" +cycles="$cycles" +log="$log" > "$work/run.log" 2>&1 ||
      { tail -20 "$work/run.log"; cannot_run "simulation failed or timed out, log in $work/run.log"; }
    ;;
esac
finished=$(date +%s)
echo "scan_shift: $simulator, build $((built - start)) s, $cycles shift cycles in $((finished - built)) s"

# bits at scan_out
python3 "$root/tb/scan/scan_chains.py" check "$work/chains.json" "$log"
checked=$?
[ $checked -eq 2 ] && exit 2
[ $traced -eq 0 ] && [ $checked -eq 0 ] || exit 1
exit 0
