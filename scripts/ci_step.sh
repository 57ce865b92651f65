#!/bin/sh
# Runs one step of make ci, or closes the run with its count.
# Usage: scripts/ci_step.sh STEP_LIST NAME [--needs STEP] COMMAND [ARG ...]
#        scripts/ci_step.sh STEP_LIST
set -u
usage() {
  echo "ci_step: usage: scripts/ci_step.sh STEP_LIST NAME [--needs STEP] COMMAND [ARG ...]"
  echo "ci_step:        scripts/ci_step.sh STEP_LIST"
  exit 2
}
[ $# -ge 1 ] || usage
list=$1

# closing count
# This line must be the last one of the log, as CI reads it as the verdict.
if [ $# -eq 1 ]; then
  passed=0 failed=0
  if [ -f "$list" ]; then
    passed=$(grep -c '^passed ' "$list")
    failed=$(grep -c '^failed ' "$list")
  fi
  if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(sed -n 's/^failed //p' "$list" | paste -s -d ' ' -)"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
fi

[ $# -ge 3 ] || usage
name=$2
shift 2
needs=
if [ "$1" = --needs ]; then
  [ $# -ge 3 ] || usage
  needs=$2
  shift 2
fi
logs=$(dirname "$list")/logs
mkdir -p "$logs" || exit 2
log=$logs/$name.log

# the step
# Steps run side by side, so the output goes to the step's own log and is printed
# whole once the step ends.
if [ -n "$needs" ] && grep -qx "failed $needs" "$list" 2> /dev/null; then
  : > "$log"
  result="FAILED, not run as $needs failed"
  status=1
else
  start=$(date +%s)
  "$@" < /dev/null > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  result="passed in $seconds s"
  [ $status -eq 0 ] || result="FAILED with exit $status after $seconds s"
fi

# report and record
# The list doubles as the lock that keeps two steps' reports apart. A failed step is
# recorded and the script still exits 0, so that the steps after it run. The closing
# count then fails the run.
exec 9>> "$list"
flock 9
echo "== $name: $result"
printf '$ %s\n' "$*"
cat "$log"
echo
if [ $status -eq 0 ]; then
  echo "passed $name" >&9
else
  echo "failed $name" >&9
fi
exit 0
