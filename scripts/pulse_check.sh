#!/usr/bin/env bash
# Pulse check of the clock controllers at the top level, on the RTL or a flat netlist
#   scripts/pulse_check.sh --rtl [--controller FILE.v] | --netlist NETLIST.v
# Exit status 0 pass, 1 fail, 2 when the check can't run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

cannot() {
  echo "PULSE CHECK ERROR: $*"
  exit 2
}

usage="usage: scripts/pulse_check.sh --rtl [--controller FILE.v] | --netlist NETLIST.v"
mode=
netlist=
controller=rtl/clock_controller.v
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) mode=rtl ;;
    --netlist) mode=netlist; netlist=${2:-}; shift ;;
    --controller) controller=${2:-}; shift ;;
    *) cannot "$usage" ;;
  esac
  shift
done
[ -n "$mode" ] || cannot "$usage"

# paths as given, then from the repository's root
absolute() {
  case $1 in
    /*|'') echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}
netlist=$(absolute "$netlist")
[ "$controller" = rtl/clock_controller.v ] || controller=$(absolute "$controller")
cd "$root" || exit 2

build=${PULSE_BUILD:-build/pulse}/$mode
jobs=${PULSE_JOBS:-4}
time_limit=${PULSE_TIME_LIMIT:-2400}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build" || cannot "can't make $build"
rm -f "$build"/run_* "$build"/pulse_check.vvp

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || cannot "no $tool"
done

# sources and probes
probes=$build/pulse_probes.vh
if [ $mode = rtl ]; then
  [ -f "$controller" ] || cannot "no controller $controller"
  sources="$(ls rtl/*.v | grep -v '^rtl/clock_controller\.v$') $controller rtl/macros/fakeregfile_128x64.v tb/cells/asap7_cells.v"
  {
    echo "assign fe_out = dut.u_fe_clock.u_clock_or.u_or.Y;"
    echo "assign proc_out = dut.u_proc_clock.u_clock_or.u_or.Y;"
    echo "assign host_out = dut.u_host_clock.u_clock_or.u_or.Y;"
  } > "$probes"
  echo "RTL top with $controller"
else
  [ -n "$netlist" ] || cannot "$usage"
  [ -f "$netlist" ] || cannot "no netlist $netlist"
  command -v yosys > /dev/null || cannot "no yosys"
  grep -q '^module kluang_xce *(' "$netlist" || cannot "$netlist has no module kluang_xce"
  [ "$(grep -c '^module ' "$netlist")" -eq 1 ] || cannot "$netlist is not flat"

  # Flat netlists name the OR after its RTL path, as an escaped identifier.
  missing=0
  : > "$probes"
  for controller_name in fe proc host; do
    instance="\\u_${controller_name}_clock.u_clock_or.u_or"
    block=$(INSTANCE=$instance awk '
      $2 == ENVIRON["INSTANCE"] { found = 1 }
      found { print }
      found && /\);/ { exit }' "$netlist")
    if [ -z "$block" ]; then
      echo "FAIL: no instance $instance in $netlist"
      missing=1
      continue
    fi
    if ! echo "$block" | grep -q '\.Y('; then
      echo "FAIL: $instance has no Y pin connected"
      missing=1
      continue
    fi
    echo "$controller_name controller output: $(echo "$block" | awk 'NR == 1 { print $1, $2 }')/Y"
    echo "assign ${controller_name}_out = dut.$instance .Y;" >> "$probes"
  done
  if [ $missing -ne 0 ]; then
    echo "PULSE CHECK FAIL ($netlist)"
    exit 1
  fi

  # Functional models from the kit's Liberty. Sequential outputs get 10 ps, so data
  # launched by one flop never races the clock edge through a zero-delay tree to the
  # next. The clock gates have no function in the Liberty, so every ICG master takes
  # the project's model.
  models=$build/cell_models.v
  libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
  read_commands=
  for flavour in LVT SLVT RVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      file=$(ls "$libraries"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* 2>/dev/null | grep -v '_250407\.')
      [ $(echo "$file" | grep -c .) -eq 1 ] || cannot "no single $group $flavour SS Liberty in $libraries"
      read_commands="$read_commands read_liberty -ignore_miss_func $file;"
    done
  done
  yosys -q -l "$build/cell_models.log" -p "$read_commands opt_clean -purge; write_verilog -noattr $build/liberty_models.v" \
    > /dev/null 2>&1 || cannot "yosys could not write models from the Liberty, see $build/cell_models.log"
  sed -E -e 's/^( +(else )?(if \([^)]*\) )?)(QN?) <= /\1\4 <= #10 /' \
    -e 's/^( +if \([^)]*\) )Q = D;/\1Q <= #10 D;/' "$build/liberty_models.v" > "$models"
  if grep -E '^ +.*\bQN? <?= ' "$models" | grep -qv '#10'; then
    cannot "a sequential output in $models has no delay"
  fi
  grep -q '^module SDFHx1_ASAP7_75t_L(' "$models" || cannot "no scan flop model in $models"

  awk '/^ *\/\//    { next }
       /^ [A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { print $1 }' "$netlist" | sort -u > "$build/masters.txt"
  for master in $(cat "$build/masters.txt"); do
    case $master in
      module|input|output|inout|wire|assign|fakeregfile_128x64) continue ;;
    esac
    grep -q "^module $master(" "$models" && continue
    case $master in
      ICG*)
        awk '/^module ICGx2_ASAP7_75t_L/,/^endmodule/' tb/cells/asap7_cells.v | sed "s/ICGx2_ASAP7_75t_L/$master/" >> "$models"
        ;;
      *)
        # physical-only cells, such as taps, have no pins
        if grep -E "^ $master +[^ ]+ +\(" "$netlist" | grep -qv '()'; then
          cannot "no model for $master"
        fi
        printf 'module %s;\nendmodule\n' "$master" >> "$models"
        ;;
    esac
  done
  sources="$models rtl/macros/fakeregfile_128x64.v $netlist"
  echo "netlist $netlist, $(grep -c . "$build/masters.txt") cell masters"
fi

# compile
if ! iverilog -g2005 -s pulse_tb -I "$build" -o "$build/pulse_check.vvp" \
    tb/pulse/pulse_tb.v tb/pulse/pulse_monitor.v $sources > "$build/compile.log" 2>&1; then
  head -n 20 "$build/compile.log"
  cannot "compile error, log in $build/compile.log"
fi

# Mode changes are swept over the period of one reference clock a run. On the RTL,
# fe_clk is swept at four periods across its range. A netlist run takes some 20
# minutes, most of it spent shifting (scan_en = 1 with the functional clocks running
# shifts at their rate), where every scan flop toggles on each edge. The netlist
# therefore gets only the two ends of the fe_clk range. The proc and host sweeps run
# once each.
if [ $mode = rtl ]; then
  default_runs="fe:941:941:8000 fe:1000:941:8000 fe:1333:941:8000 fe:1883:941:8000 proc:1333:941:8000 host:941:941:8000"
else
  default_runs="fe:941:941:8000 fe:1883:941:8000 proc:1333:941:8000 host:941:941:8000"
fi
runs=${PULSE_RUNS:-$default_runs}
simulate() {
  IFS=: read -r reference fe_period proc_period host_period <<< "$1"
  local log="$build/run_${1//:/_}.log"
  timeout "$time_limit" vvp -n "$build/pulse_check.vvp" +reference=$reference \
    +fe_period_ps=$fe_period +proc_period_ps=$proc_period +host_period_ps=$host_period > "$log" 2>&1 &
  local child=$!
  trap 'kill $child 2> /dev/null' INT TERM
  wait $child
  echo "$?" > "$log.status"
}

# A check stopped from outside stops its simulations too.
pids=
stop() {
  for pid in $pids; do
    pkill -TERM -P "$pid"
  done 2> /dev/null
  cannot "stopped"
}
trap stop INT TERM
start=$(date +%s)
for run in $runs; do
  while [ $(jobs -rp | wc -l) -ge "$jobs" ]; do
    wait -n
  done
  simulate "$run" &
  pids="$pids $!"
done
wait

# verdict
failed=0
broken=0
for run in $runs; do
  log="$build/run_${run//:/_}.log"
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  verdict=$(grep -E '^PULSE CHECK (PASS|FAIL|ERROR)' "$log" 2>/dev/null | tail -n 1)
  if [ "$status" = 124 ]; then
    echo "ERROR: run $run timed out after $time_limit s, log in $log"
    broken=1
  elif [ "$verdict" = "PULSE CHECK PASS" ] && [ "$status" = 0 ] && ! grep -q '^FAIL' "$log"; then
    sed -n '/^reference /,/^PULSE CHECK/p' "$log" | grep -v '^PULSE CHECK'
  elif [ "${verdict#PULSE CHECK FAIL}" != "$verdict" ]; then
    grep '^FAIL' "$log" | head -n 5
    sed -n '/^reference /,/^PULSE CHECK/p' "$log"
    echo "run $run failed, log in $log"
    failed=1
  else
    tail -n 5 "$log" 2>/dev/null
    echo "ERROR: run $run ended without a verdict (exit $status), log in $log"
    broken=1
  fi
done
echo "$(printf '%s\n' $runs | wc -l) runs in $(( $(date +%s) - start )) s"

target=$controller
[ $mode = netlist ] && target=$netlist
if [ $failed -ne 0 ]; then
  echo "PULSE CHECK FAIL ($target)"
  exit 1
elif [ $broken -ne 0 ]; then
  echo "PULSE CHECK ERROR ($target)"
  exit 2
fi
echo "PULSE CHECK PASS ($target)"
exit 0
