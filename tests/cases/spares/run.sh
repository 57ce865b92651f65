#!/bin/sh
# The spare check on a layout with spares as it is, which must pass, with a group or a
# spare broken, which must fail with its own message, and with two spares put to use by
# a fix, which must pass and name them. Usage: tests/cases/spares/run.sh DATABASE
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
database=${1:?database}
logs=${SPARE_BUILD:-$(mktemp -d /tmp/spare_check.XXXXXX)}
mkdir -p "$logs"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
status=0

# check NAME [EDIT]: runs the check into NAME.log, sets result and seconds
check() {
  start=$(date +%s)
  if [ $# -eq 2 ]; then
    DATABASE=$database EDIT=$2 openroad -exit -no_init -threads 2 "$root/scripts/spare_check.tcl" > "$logs/$1.log" 2>&1
  else
    DATABASE=$database openroad -exit -no_init -threads 2 "$root/scripts/spare_check.tcl" > "$logs/$1.log" 2>&1
  fi
  result=$?
  seconds=$(( $(date +%s) - start ))
}

check as_built
if [ $result -eq 0 ]; then
  echo "as built: $(grep '^spare_check:' "$logs/as_built.log") (${seconds} s)"
else
  echo "as built: spare_check exited $result (${seconds} s)"
  grep -E '^(  |spare_check:)' "$logs/as_built.log"
  status=1
fi

for case in group_removed rows_removed input_floating input_untied clock_moved dont_touch_cleared slvt_spare \
    spare_used; do
  want=1
  case $case in
    group_removed) expected="group missing: r3_c5$" ;;
    rows_removed) expected="reach: nand2, .* over 30 um$" ;;
    input_floating) expected="input floating: spare_nand2_r2_c4/B$" ;;
    input_untied) expected="input off its tie net: spare_nor2_r0_c0/A on .*, driven by .* (INVx2_ASAP7_75t_L)$" ;;
    clock_moved) expected="clock off the tree: spare_dff_r1_c1/CLK on spare_tie_r1_c1, which clocks no register$" ;;
    dont_touch_cleared) expected="dont_touch cleared: spare_inv_r1_c2$" ;;
    slvt_spare) expected="SLVT spare: spare_buf_r4_c7 is BUFx6f_ASAP7_75t_SL$" ;;
    spare_used)
      want=0
      expected="used: spare_nand2_r2_c4 A=spare_tie_r2_c4 B=spare_tie_r2_c4 Y=spare_fix_nand_out$
used: spare_inv_r2_c4 A=spare_fix_nand_out Y=spare_fix_out$" ;;
  esac
  check $case "$here/$case.tcl"
  log=$logs/$case.log

  found=yes
  while read -r pattern; do
    grep -q "^  $pattern" "$log" || found=no
  done <<EOF
$expected
EOF

  if [ $result -eq $want ] && [ $found = yes ]; then
    verdict=failed
    [ $want -eq 0 ] && verdict=passed
    echo "$case: $verdict, as it should (${seconds} s)"
    while read -r pattern; do
      grep "^  $pattern" "$log"
    done <<EOF
$expected
EOF
    grep '^spare_check:' "$log" | sed 's/^/  /'
  else
    echo "$case: spare_check exited $result without the expected lines (${seconds} s)"
    grep -E '^(  |spare_check:)' "$log"
    status=1
  fi
done
exit $status
