#!/bin/sh
# Reset X-check on the RTL, which must pass, and on each mutant here, which must fail.
# With a netlist, also on the netlist and on a copy with one reset pipeline flop left open.
# Usage: tests/cases/reset/run.sh [NETLIST]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${RESET_BUILD:-$root/build/checks/reset}
scratch=$(mktemp -d /tmp/reset_xcheck.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

RESET_BUILD=$build/rtl "$root/scripts/reset_xcheck.sh" > "$scratch/rtl.log" 2>&1
result=$?
if [ $result -eq 0 ]; then
  echo "rtl: pass, as it should"
else
  cat "$scratch/rtl.log"
  echo "rtl: FAIL, the check exited $result"
  status=1
fi

for mutant in "$here"/*.patch; do
  name=$(basename "$mutant" .patch)
  mkdir -p "$scratch/$name"
  cp -r "$root/rtl" "$scratch/$name/rtl"
  if ! patch -s -p1 -d "$scratch/$name" < "$mutant"; then
    echo "$name: FAIL, the patch does not apply"
    status=1
    continue
  fi
  RESET_BUILD=$build/$name "$root/scripts/reset_xcheck.sh" "$scratch/$name/rtl" > "$scratch/$name.log" 2>&1
  result=$?
  if [ $result -eq 1 ] && grep -q "^X:" "$scratch/$name.log"; then
    echo "$name: fails, as it should ($(grep -m1 '^X:' "$scratch/$name.log"))"
  else
    cat "$scratch/$name.log"
    echo "$name: FAIL, the check exited $result instead of 1"
    status=1
  fi
done

if [ $# -ge 1 ]; then
  netlist=$1
  name=$(basename "$netlist" .v)
  RESET_BUILD=$build/$name "$root/scripts/reset_xcheck.sh" --netlist "$netlist" > "$scratch/$name.log" 2>&1
  result=$?
  if [ $result -eq 0 ]; then
    echo "$name: pass, as it should"
  else
    cat "$scratch/$name.log"
    echo "$name: FAIL, the check exited $result"
    status=1
  fi
  python3 "$here/open_reset.py" "$netlist" "$scratch/${name}_open_reset.v" || exit 1
  RESET_BUILD=$build/${name}_open_reset "$root/scripts/reset_xcheck.sh" --netlist "$scratch/${name}_open_reset.v" \
    > "$scratch/${name}_open_reset.log" 2>&1
  result=$?
  if [ $result -eq 1 ] && grep -q "^X:" "$scratch/${name}_open_reset.log"; then
    echo "${name}_open_reset: fails, as it should ($(grep -m1 '^X:' "$scratch/${name}_open_reset.log"))"
  else
    cat "$scratch/${name}_open_reset.log"
    echo "${name}_open_reset: FAIL, the check exited $result instead of 1"
    status=1
  fi
fi
exit $status
