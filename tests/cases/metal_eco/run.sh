#!/bin/sh
# The metal-only ECO's mapping (scripts/eco/spare_map.py) on small netlists and a small
# spare layout: changes that a rewire, spare gates or a spare flop can make must map to
# the expected spares, and each bad case must fail with its own message.
# Usage: tests/cases/metal_eco/run.sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
work=$(mktemp -d /tmp/metal_eco_cases.XXXXXX)
trap 'rm -rf "$work"' EXIT
status=0

liberty=""
for group in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
  SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib; do
  if [ ! -f "$libraries/asap7sc7p5t_$group" ]; then
    echo "metal eco cases: cannot run, no $libraries/asap7sc7p5t_$group"
    exit 1
  fi
  liberty="$liberty $libraries/asap7sc7p5t_$group"
done
if ! command -v "${ABC:-yosys-abc}" > /dev/null; then
  echo "metal eco cases: cannot run, no ${ABC:-yosys-abc}"
  exit 1
fi

# layout
# The logic sits at (12, 12) um and the ports at (6, 12). Group r0_c0 is beside them but
# its nand2 is in use, r0_c1 is about 20 um away and r1_c0 about 50 um, beyond the 30 um
# reach. In the far copy every spare is 100 um further east.
{
  for cell in "_10_ NAND2x1" "_11_ INVx1" "u_core.flag\$_DFF_P_ DFFHQNx1" "_12_ INVx1" "_13_ NOR2x1" \
      "u_core.idle\$_DFF_P_ DFFHQNx1" "_14_ INVx1" "_15_ OR2x2" "u_core.either\$_DFF_P_ DFFHQNx1" "_16_ INVx1"; do
    set -- $cell
    echo "cell $1 $2_ASAP7_75t_L 12.0 12.0 0"
    case $1 in u_core*) echo "clock $1 clk" ;; esac
  done
  for port in a b c d clk; do
    echo "port $port 6.0 12.0"
  done
  for group in "r0_c0 14.0 14.0" "r0_c1 30.0 14.0" "r1_c0 14.0 62.0"; do
    set -- $group
    for spare in "nand2 NAND2x1 A B Y" "nor2 NOR2x1 A B Y" "inv INVx2 A Y" "buf BUFx6f A Y" \
        "aoi21 AOI21x1 A1 A2 B Y" "oai21 OAI21x1 A1 A2 B Y" "dff DFFHQNx1 CLK D QN" "tielo TIELOx1 L" \
        "tiehi TIEHIx1 H"; do
      name=spare_$(echo "$spare" | cut -d' ' -f1)_$1
      echo "cell $name $(echo "$spare" | cut -d' ' -f2)_ASAP7_75t_L $2 $3 1"
      for pin in $(echo "$spare" | cut -d' ' -f3-); do
        case $pin in
          Y|QN|H) net=- ;;
          CLK) net=clk; echo "clock $name clk" ;;
          *) net=spare_tie_$1 ;;
        esac
        [ "$name" = spare_nand2_r0_c0 ] && [ "$pin" = Y ] && net=other_fix
        echo "pin $name $pin $net"
      done
    done
  done
} > "$work/layout.txt"
awk '$1 == "cell" && $2 ~ /^spare_/ { $4 += 100 } { print }' "$work/layout.txt" > "$work/far.txt"
# a layout whose gate _10_ is not the NAND2 of the netlist, as when the netlist is not
# the layout's own
sed -e 's/^cell _10_ NAND2x1_ASAP7_75t_L/cell _10_ NOR2x1_ASAP7_75t_L/' "$work/layout.txt" > "$work/other.txt"

expect() {
  name=$1 wanted=$2 pattern=$3 new=$4 layout=${5:-$work/layout.txt}
  python3 "$root/scripts/eco/spare_map.py" --old "$here/start.v" --new "$new" --liberty $liberty \
    --layout "$layout" --edits "$work/$name.tcl" --report "$work/$name.txt" > "$work/$name.log" 2>&1
  result=$?
  if [ $result -eq "$wanted" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "$name: exited $result, as it should ($(grep -m1 -- "$pattern" "$work/$name.log"))"
  else
    echo "$name: exited $result without '$pattern'"
    tail -5 "$work/$name.log"
    status=1
  fi
}

expect rewire 0 "u_core.flag\$_DFF_P_/D: _11_/Y -> _15_/Y" "$here/rewire.v"
expect spare 0 "2 spare gates, 2 spare cells taken" "$here/spare.v"
expect register 0 "spare flop/D: tie ->" "$here/register.v"
expect far 1 "FAIL: d:u_core.flag:D: 1 free .* spare(s) needed within 30 um of (.*), 0 found" "$here/spare.v" "$work/far.txt"
expect other_netlist 1 "FAIL: d:u_core.flag:D: _10_ (NAND2x1_ASAP7_75t_L) is not in the layout as the old netlist has it" \
  "$here/spare.v" "$work/other.txt"
expect reset_register 1 "FAIL: register u_core.both is a DFFASRHQNx1_ASAP7_75t_L, which no spare cell fits" "$here/reset_register.v"
expect unchanged 1 "FAIL: no logic changed" "$here/start.v"
exit $status
