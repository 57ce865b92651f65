#!/bin/sh
# Four-state reset check in Icarus: scripts/reset_xcheck.sh [RTL_DIR] or scripts/reset_xcheck.sh --netlist NETLIST
# Exit status 0 when no checked signal is unknown after the reset, 1 when one is, 2 when the check cannot run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_BUILD:-$root/build/checks/reset}

cannot_run() {
  echo "reset_xcheck: cannot run: $1"
  exit 2
}

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not installed"
done
mkdir -p "$work" || cannot_run "cannot create $work"

if [ "${1:-}" = "--netlist" ]; then
  # gate level, with cell models from the kit's Liberty files
  netlist=$(realpath -e "${2:-}" 2>/dev/null) || cannot_run "no netlist ${2:-}"
  command -v yosys > /dev/null || cannot_run "yosys is not installed"
  export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
  python3 "$root/tb/scan/cell_models.py" "$work/cells.v" --delay 1 --netlist "$netlist" \
    > "$work/cell_models.log" 2>&1 || { cat "$work/cell_models.log"; cannot_run "no cell models"; }
  sources="$work/cells.v $root/rtl/macros/fakeregfile_128x64.v $netlist"
  limit=1800
  mode=+gate_level
else
  # RTL, with the design files listed in design.json taken from the RTL folder
  rtl=$(realpath -e "${1:-$root/rtl}" 2>/dev/null) || cannot_run "no RTL folder ${1:-}"
  sources=$(python3 - "$root/design.json" "$rtl" <<'SOURCES'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)))
SOURCES
  ) || cannot_run "cannot read design.json"
  sources="$root/tb/cells/asap7_cells.v $rtl/macros/fakeregfile_128x64.v $sources"
  limit=600
  mode=+rtl
fi
for source in $sources; do
  [ -f "$source" ] || cannot_run "no $source"
done

# The bench comes first, so its time scale applies to the design files.
timeout $limit iverilog -g2005 -o "$work/reset_xcheck.vvp" "$root/tb/reset/reset_xcheck_tb.v" $sources \
  > "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; cannot_run "Icarus compile failed or timed out, log in $work/build.log"; }
timeout $limit vvp -n "$work/reset_xcheck.vvp" $mode > "$work/run.log" 2>&1
status=$?
grep -E "^(X:|FAIL:|read |reset_xcheck:)" "$work/run.log" | head -30
[ $status -eq 0 ] || cannot_run "simulation failed or timed out (status $status), log in $work/run.log"

verdict=$(grep "^reset_xcheck: " "$work/run.log" | tail -1)
case $verdict in
  "reset_xcheck: PASS"*) exit 0 ;;
  "reset_xcheck: FAIL"*) exit 1 ;;
  *) cannot_run "no verdict in $work/run.log" ;;
esac
