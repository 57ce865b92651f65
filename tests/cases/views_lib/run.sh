#!/bin/sh
# Bad inputs of the timing model check, each of which must be rejected with its own message.
# Usage: tests/cases/views_lib/run.sh VIEWS SIGNOFF_OUT FINAL_ODB [WORK]
set -u
if [ $# -lt 3 ] || [ ! -f "$1/kluang_xce_func_ss.lib" ] || [ ! -f "$2/report.json" ] || [ ! -f "$3" ]; then
  echo "usage: tests/cases/views_lib/run.sh VIEWS SIGNOFF_OUT FINAL_ODB [WORK]"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
views=$(cd "$1" && pwd)
signoff_out=$(cd "$2" && pwd)
odb=$(cd "$(dirname "$3")" && pwd)/$(basename "$3")
work=${4:-$root/build/checks/views_lib}
mkdir -p "$work"
work=$(cd "$work" && pwd)
status=0

# expect CASE PATTERN COMMAND...: the command must exit 1 and print PATTERN
expect() {
  name=$1
  pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  result=$?
  if [ $result -eq 1 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "$name: rejected, as it should be ($(grep -m1 -- "$pattern" "$work/$name.log" | cut -c1-160))"
  else
    tail -20 "$work/$name.log"
    echo "$name: FAIL, exit $result without '$pattern'"
    status=1
  fi
}

check() {
  python3 "$root/scripts/views/check_lib.py" --sdc-views "$views" --lef "$views/kluang_xce.lef" \
    --signoff-out "$signoff_out" --work "$work/check" --threads "${VIEWS_LIB_THREADS:-4}" "$@"
}

# a layout other than the one sign-off timed (the placed start database)
expect other_layout "is not the layout sign-off timed" \
  check --odb "$(dirname "$(dirname "$odb")")/base/3_place.odb" --liberty "func_SS=$views/kluang_xce_func_ss.lib"

# a model whose header lost the early derate for hold
grep -v "early cell delay derate" "$views/kluang_xce_func_ss.lib" > "$work/no_derate.lib"
expect no_derate "the header gives no early cell delay derate" \
  check --odb "$odb" --liberty "func_SS=$work/no_derate.lib"

# the model of another corner under this one's name
expect other_corner "library name is not kluang_xce_func_ss" \
  check --odb "$odb" --liberty "func_SS=$views/kluang_xce_func_ff.lib"

# lane_lock[0]'s clock-to-output 5 ps late
python3 "$here/shift_arc.py" "$views/kluang_xce_func_ss.lib" "lane_lock[0]" 5 "$work/shifted_arc.lib" > /dev/null
expect shifted_arc "func SS:   lane_lock\[0\] setup flat" \
  check --odb "$odb" --liberty "func_SS=$work/shifted_arc.lib"

# the capture model under the func model's name, whose host ports answer to scan_clk
sed -e 's/^library (kluang_xce_capture_ss)/library (kluang_xce_func_ss)/' "$views/kluang_xce_capture_ss.lib" > "$work/wrong_mode.lib"
expect wrong_mode "func SS: .* [1-9][0-9]* off by more than" \
  check --odb "$odb" --liberty "func_SS=$work/wrong_mode.lib"

exit $status
