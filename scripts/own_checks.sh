#!/usr/bin/env bash
# The project's own checks on the final layout: scripts/own_checks.sh RESULTS OUT
#
# Runs every check that signoff does not make, each under a time limit, and writes one
# line a check to OUT/summary.txt: its key, PASS, MISS (exit 1) or ERROR (any other
# exit, a time-out included), and its log. A check that did not pass must have a row
# under its key in signoff/pending, or this script fails.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
results=${1:?results folder}
out=${2:?output folder}
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

run_check() {
  local key=$1 minutes=$2
  shift 2
  local log="$out/$key.log"
  (cd "$root" && timeout "${minutes}m" "$@") > "$log" 2>&1
  local status=$?
  local verdict=ERROR
  case $status in
    0) verdict=PASS ;;
    1) verdict=MISS ;;
  esac
  printf '%-16s %-5s exit %3d  %s\n' "$key" "$verdict" "$status" "$log" | tee -a "$summary"
}

rtl=$root/rtl

# The floorplan and the stitch report stay in the base variant's folders.
base=$(dirname "$results")/base
reports=${base/\/results\//\/reports\/}
database=$results/6_final.odb
spef=$results/6_final.spef
netlist=$results/6_final.v

# clock tree per corner
for corner in slow fast; do
  run_check "clock_tree_$corner" 20 env DATABASE="$database" SPEF="$spef" CORNER=$corner \
    REPORT="$out/clock_tree_$corner.txt" openroad -exit -no_init -threads 4 scripts/clock_tree.tcl
done

# cells and outline
run_check cell_mix 10 env DATABASE="$database" openroad -exit -no_init -threads 2 scripts/cell_mix.tcl
run_check outline 10 env DATABASE="$base/2_floorplan.odb" openroad -exit -no_init -threads 2 scripts/outline.tcl

# spare cells and layout revision
run_check spare_check 20 env DATABASE="$database" openroad -exit -no_init -threads 2 scripts/spare_check.tcl
run_check revision 10 env REVISION_BUILD="$out/revision" scripts/revision_check.sh "$netlist" 3

# lane port registers beside their pins
run_check lane_distance 10 env DATABASE="$database" openroad -exit -no_init -threads 2 scripts/lane_register_distance.tcl

# simulations
run_check pulse_rtl 30 env PULSE_BUILD="$out/pulse_rtl" scripts/pulse_check.sh --rtl --controller "$rtl/clock_controller.v"
run_check pulse_netlist 60 env PULSE_BUILD="$out/pulse_netlist" scripts/pulse_check.sh --netlist "$netlist"
run_check scan_shift 60 env SCAN_BUILD="$out/scan" scripts/scan_shift.sh "$netlist" "$reports/scan_chains.rpt"
run_check reset_xcheck 20 env RESET_BUILD="$out/reset" scripts/reset_xcheck.sh "$rtl"
run_check reset_xcheck_netlist 30 env RESET_BUILD="$out/reset_netlist" scripts/reset_xcheck.sh --netlist "$netlist"
run_check reset_start 30 env RESET_START_BUILD="$out/reset_start" scripts/reset_start.sh "$netlist"

# every miss listed, and no row left for a check that passed
status=0
while read -r key verdict _; do
  listed=no
  grep -Eq "^$key[[:space:]]" "$root/signoff/pending" 2>/dev/null && listed=yes
  if [ "$verdict" = PASS ] && [ $listed = yes ]; then
    echo "$key: passed, but its row in signoff/pending is still there"
    status=1
  elif [ "$verdict" != PASS ] && [ $listed = no ]; then
    echo "$key: $verdict and not listed in signoff/pending"
    status=1
  elif [ "$verdict" != PASS ]; then
    echo "$key: $verdict, listed in signoff/pending"
  fi
done < "$summary"
exit $status
