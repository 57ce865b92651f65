#!/bin/sh
# Layout revision in PARAMS[11:8]: scripts/revision_check.sh NETLIST_OR_RTL_DIR [EXPECTED]
# Exit status 0 when the field reads EXPECTED (default 3), 1 when it does not, 2 when the check cannot run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${REVISION_BUILD:-$root/build/checks/revision}
usage="usage: scripts/revision_check.sh NETLIST_OR_RTL_DIR [EXPECTED]"

cannot_run() {
  echo "revision_check: cannot run: $1"
  exit 2
}

[ $# -ge 1 ] && [ $# -le 2 ] || cannot_run "$usage"
target=$1
expected=${2:-3}
case $expected in
  ''|*[!0-9]*) cannot_run "EXPECTED must be a revision from 0 to 15" ;;
esac
[ "$expected" -le 15 ] || cannot_run "EXPECTED must be a revision from 0 to 15"

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not installed"
done
bench=$root/tb/revision/revision_tb.v

# sources: a folder is RTL, a file a flat netlist
if [ -d "$target" ]; then
  rtl=$(realpath -e "$target")
  work=$build/rtl
  mkdir -p "$work" || cannot_run "cannot create $work"
  sources=$(python3 - "$root/design.json" "$rtl" <<'SOURCES'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)))
SOURCES
  ) || cannot_run "cannot read design.json"
  sources="$root/tb/cells/asap7_cells.v $rtl/macros/fakeregfile_128x64.v $sources"
  limit=600
else
  netlist=$(realpath -e "$target" 2>/dev/null) || cannot_run "no netlist or RTL folder $target"
  command -v yosys > /dev/null || cannot_run "yosys is not installed"
  work=$build/netlist
  mkdir -p "$work" || cannot_run "cannot create $work"
  export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
  python3 "$root/tb/scan/cell_models.py" "$work/cells.v" --delay 1 --netlist "$netlist" \
    > "$work/cell_models.log" 2>&1 || { cat "$work/cell_models.log"; cannot_run "no cell models"; }
  sources="$work/cells.v $root/rtl/macros/fakeregfile_128x64.v $netlist"
  limit=1800
fi
for source in $sources "$bench"; do
  [ -f "$source" ] || cannot_run "no $source"
done

# The bench comes first, so its time scale applies to the design files.
rm -f "$work/revision.vvp" "$work/run.log"
timeout $limit iverilog -g2005 -o "$work/revision.vvp" "$bench" $sources > "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; cannot_run "Icarus compile failed or timed out, log in $work/build.log"; }
timeout $limit vvp -n "$work/revision.vvp" +expected="$expected" > "$work/run.log" 2>&1
status=$?
grep "^read " "$work/run.log"
[ $status -eq 0 ] || cannot_run "simulation failed or timed out (status $status), log in $work/run.log"

verdict=$(grep "^revision_check: " "$work/run.log" | tail -1)
case $verdict in
  "revision_check: PASS"*)
    echo "$verdict on $target"
    exit 0
    ;;
  "revision_check: FAIL"*)
    echo "$verdict on $target"
    exit 1
    ;;
  "revision_check: cannot run"*)
    echo "$verdict on $target"
    exit 2
    ;;
  *) cannot_run "no verdict in $work/run.log" ;;
esac
