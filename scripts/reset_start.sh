#!/bin/sh
# Power-on reset from random start states: scripts/reset_start.sh NETLIST [--starts N] or scripts/reset_start.sh --rtl [RTL_DIR] [--starts N]
# Exit status 0 when every start passes, 1 on a late output, 2 when the check cannot run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scripts/reset_start.sh NETLIST [--starts N] | --rtl [RTL_DIR] [--starts N]"

cannot_run() {
  echo "reset_start: cannot run: $1"
  exit 2
}

# A controller without a gate reset holds back the first three edges when
# func_enable and both mode synchronizer stages start at 0, 1 and 1, which is 1 in
# 8 starts. 100 starts miss that state in the fe or the proc controller with a
# probability of 2 x (7/8)^100, about 3e-6.
starts=100
mode=
target=
while [ $# -gt 0 ]; do
  case $1 in
    --starts)
      starts=${2:-}
      shift
      ;;
    --rtl)
      [ -z "$mode" ] || cannot_run "$usage"
      mode=rtl
      if [ $# -ge 2 ] && [ "${2#-}" = "$2" ]; then
        target=$2
        shift
      fi
      ;;
    -*) cannot_run "$usage" ;;
    *)
      [ -z "$mode" ] || cannot_run "$usage"
      mode=netlist
      target=$1
      ;;
  esac
  shift
done
[ -n "$mode" ] || cannot_run "$usage"
case $starts in
  ''|*[!0-9]*|0) cannot_run "--starts needs a positive number" ;;
esac

for tool in python3 verilator make timeout sha256sum xargs; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not installed"
done
bench=$root/tb/reset/reset_start_tb.v
build=${RESET_START_BUILD:-$root/build/checks/reset_start}

# sources
if [ "$mode" = netlist ]; then
  netlist=$(realpath -e "$target" 2>/dev/null) || cannot_run "no netlist $target"
  command -v yosys > /dev/null || cannot_run "yosys is not installed"
  work=$build/$(basename "$netlist" .v)
  mkdir -p "$work" || cannot_run "cannot create $work"
  export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
  python3 "$root/tb/scan/cell_models.py" "$work/kit_cells.v" --delay 0 --netlist "$netlist" \
    > "$work/cell_models.log" 2>&1 || { cat "$work/cell_models.log"; cannot_run "no cell models"; }
  cells=$work/kit_cells.v
  sources="$work/cells.v $root/rtl/macros/fakeregfile_128x64.v $netlist"
  described=$netlist
else
  rtl=$(realpath -e "${target:-$root/rtl}" 2>/dev/null) || cannot_run "no RTL folder $target"
  work=$build/rtl
  mkdir -p "$work" || cannot_run "cannot create $work"
  sources=$(python3 - "$root/design.json" "$rtl" <<'SOURCES'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)))
SOURCES
  ) || cannot_run "cannot read design.json"
  cells=$root/tb/cells/asap7_cells.v
  sources="$work/cells.v $rtl/macros/fakeregfile_128x64.v $sources"
  described=$rtl
fi

# Verilator settles a level-sensitive latch at time 0, but runs the event-driven
# clock gate model only on its first input change. That can leave a gate closed at
# the first edge with its enable high, where silicon's latch is open while the clock
# is low. The gate models are therefore made level-sensitive, as the kit's latches are.
sed 's/^\( *\)always @(CLK or ENA or SE) begin$/\1always @* begin/' "$cells" > "$work/cells.v" ||
  cannot_run "cannot write $work/cells.v"
if ! grep -q "always @\* begin" "$work/cells.v" || grep -q "always @(CLK or ENA or SE)" "$work/cells.v"; then
  cannot_run "the clock gate models in $cells are not in the expected form"
fi
for source in $sources "$bench"; do
  [ -f "$source" ] || cannot_run "no $source"
done
start_time=$(date +%s)

# Build once and leave every unreset variable to the seed of each run. The model is
# rebuilt only when a source, the bench or this script changes. Modules are not
# inlined, because Verilator starts an inlined output register that drives part of
# a vector at 0 instead of a random value.
stamp=$(cat $sources "$bench" "$0" | sha256sum | cut -d' ' -f1)
if [ "$(cat "$work/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$work/obj"
  timeout 3600 verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -fno-inline --x-initial unique --x-assign unique --top-module reset_start_tb \
    -Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $sources "$bench" > "$work/build.log" 2>&1 ||
    { tail -20 "$work/build.log"; cannot_run "Verilator build failed or timed out, log in $work/build.log"; }
  echo "$stamp" > "$work/obj/stamp"
fi
built=$(date +%s)

# Start n runs with seed n, which sets every flop, latch and SRAM bit at random.
rm -rf "$work/starts"
mkdir -p "$work/starts" || cannot_run "cannot create $work/starts"
seq 1 "$starts" | xargs -P 4 -I START sh -c '
  timeout 600 "$1/obj/Vreset_start_tb" +start=START +verilator+seed+START +verilator+rand+reset+2 \
    > "$1/starts/START.log" 2>&1
  echo $? > "$1/starts/START.status"' run "$work"
finished=$(date +%s)
echo "reset_start: $described"
echo "reset_start: build $((built - start_time)) s, $starts starts in $((finished - built)) s"

# verdict over every start
python3 - "$work/starts" "$starts" > "$work/summary.txt" 2>&1 <<'VERDICT'
import collections, os, re, sys

folder, count = sys.argv[1], int(sys.argv[2])
outputs = ("lane_lock", "acq_done", "host_ack", "host_rdata")
summary = re.compile(r"^start (\d+): edges held back fe (\d+) proc (\d+) host (\d+), reset values from edge "
                     r"lane_lock (\d+) acq_done (\d+) host_ack (\d+) host_rdata (\d+)$")
held = {name: collections.Counter() for name in ("fe", "proc", "host")}
latest = dict.fromkeys(outputs, 0)
failed, broken, failures = [], [], []
for start in range(1, count + 1):
    path = os.path.join(folder, f"{start}.log")
    try:
        status = open(os.path.join(folder, f"{start}.status")).read().strip()
        lines = open(path).read().splitlines()
    except OSError:
        broken.append(f"start {start}: no log")
        continue
    verdicts = [line for line in lines if line.startswith("reset_start: ")]
    found = [summary.match(line) for line in lines if line.startswith(f"start {start}: ")]
    if status != "0" or len(verdicts) != 1 or len(found) != 1 or not found[0]:
        broken.append(f"start {start}: exit {status}, {verdicts[-1] if verdicts else 'no verdict'}")
        continue
    fields = [int(value) for value in found[0].groups()[1:]]
    for name, value in zip(held, fields[:3]):
        held[name][value] += 1
    for name, value in zip(outputs, fields[3:]):
        latest[name] = max(latest[name], value)
    if verdicts[0] == f"reset_start: start {start} FAIL":
        failed.append(start)
        failures += [line for line in lines if line.startswith("FAIL: ")]
    elif verdicts[0] != f"reset_start: start {start} PASS":
        broken.append(f"start {start}: {verdicts[0]}")

for line in failures[:20]:
    print(line)
if len(failures) > 20:
    print(f"... {len(failures) - 20} more")
for name, counter in held.items():
    spread = ", ".join(f"{counter[edges]} x {edges}" for edges in sorted(counter))
    print(f"{name} edges held back by the gate, starts x edges: {spread}")
late = collections.Counter(line.split()[3] for line in failures)
print("latest edge to hold the reset value: " + ", ".join(f"{name} {latest[name]}" for name in outputs))
print("starts late: " + ", ".join(f"{name} {late[name]}" for name in outputs))
for line in broken[:10]:
    print(f"no verdict: {line}")
if failed:
    shown = " ".join(map(str, failed[:20])) + (" ..." if len(failed) > 20 else "")
    print(f"reset_start: FAIL, {len(failed)} of {count} starts late (starts {shown})")
elif broken:
    print(f"reset_start: cannot run: {len(broken)} of {count} starts gave no verdict")
else:
    print(f"reset_start: PASS, {count} starts")
VERDICT
cat "$work/summary.txt"

verdict=$(grep "^reset_start: " "$work/summary.txt" | tail -1)
case $verdict in
  "reset_start: PASS"*) exit 0 ;;
  "reset_start: FAIL"*) exit 1 ;;
  "reset_start: cannot run"*) exit 2 ;;
  *) cannot_run "no verdict in $work/summary.txt" ;;
esac
