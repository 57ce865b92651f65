#!/bin/sh
# Scan shift on a netlist, which must pass, and on copies with one chain broken, which must fail.
# Usage: tests/cases/scan/run.sh NETLIST
set -u
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: tests/cases/scan/run.sh NETLIST"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${SCAN_BUILD:-$root/build/checks/scan}
export SCAN_BUILD=$build
good=$(basename "$1" .v)
cases=$build/cases
mkdir -p "$cases"
status=0

"$root/scripts/scan_shift.sh" "$1" > "$cases/$good.log" 2>&1
result=$?
if [ $result -eq 0 ]; then
  echo "$good: pass, as it should ($(grep '^balance:' "$cases/$good.log"))"
else
  cat "$cases/$good.log"
  echo "$good: FAIL, scan_shift.sh exited $result"
  exit 1
fi
models="$build/$good/cells.v $root/rtl/macros/fakeregfile_128x64.v"

# SI of a stage of chain 3 on a functional net: the trace and the shift must fail on chain 3 alone
broken=${good}_broken_si
python3 "$here/break_chain.py" "$1" "$cases/$broken.v" --chain 3 --mode functional --models $models ||
  { echo "$broken: FAIL, could not make the bad copy"; exit 1; }
"$root/scripts/scan_shift.sh" "$cases/$broken.v" > "$cases/$broken.log" 2>&1
result=$?
failing=$(grep -c '^chain [0-9]*: FAIL' "$cases/$broken.log")
# The trace must stop at the logic; the shift may still see scan_out follow scan_in
# through that logic, so the case does not ask which of the two the report names.
if [ $result -eq 1 ] && [ "$failing" -eq 1 ] && grep -q '^chain 3: FAIL.*trace leaves the scan path' "$cases/$broken.log"; then
  echo "$broken: fails, as it should ($(grep '^chain 3: FAIL' "$cases/$broken.log" | cut -c1-150))"
else
  cat "$cases/$broken.log"
  echo "$broken: FAIL, scan_shift.sh exited $result with $failing failing chains"
  status=1
fi

# one stage of chain 5 bypassed: the chain still shifts, so only the trace can tell
bypassed=${good}_bypassed
python3 "$here/break_chain.py" "$1" "$cases/$bypassed.v" --chain 5 --mode bypass --models $models ||
  { echo "$bypassed: FAIL, could not make the bad copy"; exit 1; }
python3 "$root/tb/scan/scan_chains.py" trace "$cases/$bypassed.v" "$cases/$bypassed.json" --models $models \
  > "$cases/$bypassed.log" 2>&1
result=$?
if [ $result -eq 1 ] && grep -q '1 scan flops on no chain' "$cases/$bypassed.json"; then
  echo "$bypassed: fails, as it should ($(grep '^scan flops:' "$cases/$bypassed.log"))"
else
  cat "$cases/$bypassed.log"
  echo "$bypassed: FAIL, the trace exited $result without finding the flop off the chains"
  status=1
fi
rm -f "$cases/$broken.v" "$cases/$bypassed.v"
exit $status
