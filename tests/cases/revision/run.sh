#!/bin/sh
# Layout revision on RTL folders or netlists: each must read revision 3 and fail a check for revision 2.
# Usage: tests/cases/revision/run.sh RTL_DIR_OR_NETLIST...
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${REVISION_BUILD:-$root/build/checks/revision}
if [ $# -lt 1 ]; then
  echo "usage: tests/cases/revision/run.sh RTL_DIR_OR_NETLIST..."
  exit 2
fi
scratch=$(mktemp -d /tmp/revision.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0
index=0

for target in "$@"; do
  index=$((index + 1))

  # The check for the previous revision must fail on the field itself, not on a port
  # that does not answer.
  REVISION_BUILD=$build/$index "$root/scripts/revision_check.sh" "$target" 2 > "$scratch/previous.log" 2>&1
  result=$?
  wrong='^revision_check: FAIL, LAYOUT_REVISION 3 where 2 is expected'
  if [ $result -eq 1 ] && grep -q "$wrong" "$scratch/previous.log"; then
    echo "$target: revision 2 fails, as it should ($(grep -m1 "$wrong" "$scratch/previous.log"))"
  else
    cat "$scratch/previous.log"
    echo "$target: FAIL, the check for revision 2 exited $result instead of 1"
    status=1
  fi

  REVISION_BUILD=$build/$index "$root/scripts/revision_check.sh" "$target" 3 > "$scratch/current.log" 2>&1
  result=$?
  if [ $result -eq 0 ]; then
    echo "$target: revision 3 passes ($(grep '^revision_check: PASS' "$scratch/current.log"))"
  else
    cat "$scratch/current.log"
    echo "$target: FAIL, the check for revision 3 exited $result"
    status=1
  fi
done
exit $status
