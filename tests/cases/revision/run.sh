#!/bin/sh
# Layout revision on a released netlist that must fail and on the release 1.3 RTL that must pass.
# Usage: tests/cases/revision/run.sh RELEASED_NETLIST RTL_DIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${REVISION_BUILD:-$root/build/checks/revision}
if [ $# -ne 2 ]; then
  echo "usage: tests/cases/revision/run.sh RELEASED_NETLIST RTL_DIR"
  exit 2
fi
scratch=$(mktemp -d /tmp/revision.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

# Layouts up to 1.2 read revision 0, so the check for revision 1 must fail on the
# field itself, not on a port that does not answer.
REVISION_BUILD=$build/released "$root/scripts/revision_check.sh" "$1" 1 > "$scratch/released.log" 2>&1
result=$?
wrong='^revision_check: FAIL, LAYOUT_REVISION 0 where 1 is expected'
if [ $result -eq 1 ] && grep -q "$wrong" "$scratch/released.log"; then
  echo "$1: fails, as it should ($(grep -m1 "$wrong" "$scratch/released.log"))"
else
  cat "$scratch/released.log"
  echo "$1: FAIL, the check exited $result instead of 1 with LAYOUT_REVISION 0"
  status=1
fi

REVISION_BUILD=$build/patched "$root/scripts/revision_check.sh" "$2" 1 > "$scratch/patched.log" 2>&1
result=$?
if [ $result -eq 0 ]; then
  echo "$2: pass, as it should ($(grep '^revision_check: PASS' "$scratch/patched.log"))"
else
  cat "$scratch/patched.log"
  echo "$2: FAIL, the check exited $result"
  status=1
fi
exit $status
