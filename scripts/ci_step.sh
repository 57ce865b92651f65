#!/bin/sh
# One step of make ci: runs the command, adds a line to the step list when it passes,
# and on a failure prints the closing count (steps passed before it, one failed) and
# exits with the command's status, so the CI log always ends on a count of what ran.
# Usage: scripts/ci_step.sh STEP_LIST NAME COMMAND [ARG ...]
set -u
if [ $# -lt 3 ]; then
  echo "ci_step: usage: scripts/ci_step.sh STEP_LIST NAME COMMAND [ARG ...]"
  exit 2
fi
list=$1 name=$2
shift 2
"$@"
status=$?
passed=0
[ -f "$list" ] && passed=$(grep -c . "$list")
if [ $status -eq 0 ]; then
  echo "$name" >> "$list"
else
  echo "ci step $name: exit $status"
  echo "ci: $passed passed, 1 failed"
fi
exit $status
