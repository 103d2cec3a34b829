#!/bin/bash
set -u
cd "$(dirname "$0")/.."

central=${CENTRAL_OUT:-build/signoff/ccu_central}
work=${MARGIN_WORK:-build/compare-margin}
fault=0
[ "${1:-}" = --fault ] && fault=1

if ! command -v sta > /dev/null; then
  echo "FAIL compare_margin: sta is not on PATH"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

run_margin() {
  local out=$1 log=$2
  TIMING_LEVEL=ccu_central TIMING_MODE=func TIMING_CORNER=SS TIMING_WORK=$work/$(basename "$log" .log) \
    TIMING_THREADS=${MARGIN_THREADS:-4} \
    QUADRANT_OUT=/dev/null CENTRAL_OUT=$(realpath -m "$out") TOP_OUT=/dev/null \
    timeout 1800 sta -no_init -exit scripts/compare_margin.tcl > "$log" 2>&1 < /dev/null
}

# CONTROL
run_margin "$central" "$work/control.log"
status=$?
grep -h '^\(PATH\|ERROR\)' "$work/control.log"
line=$(grep -h '^\(PASS\|FAIL\) compare_margin' "$work/control.log" | tail -1)
if [ $fault -eq 0 ]; then
  if [ -z "$line" ]; then
    echo "FAIL compare_margin: status $status with no verdict (see $work/control.log)"
    exit 1
  fi
  echo "$line"
  [ $status -eq 0 ] && [[ $line == PASS* ]]
  exit
fi

# BAD INPUT
# The same layout with every capacitance of its SS parasitics multiplied by
# 30 must fail the margin.
if [[ $line != PASS* ]]; then
  echo "FAIL fault compare_margin: the control does not pass (see $work/control.log)"
  exit 1
fi
bad=$work/heavy
mkdir -p "$bad/layout" "$bad/parasitics"
cp "$central/layout/final.v" "$bad/layout/final.v"
python3 - "$central/parasitics/SS.spef" "$bad/parasitics/SS.spef" <<'PYTHON'
import re
import sys

section = None
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = repr(float(fields[2]) * 30)
            line = " ".join(fields) + "\n"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END"):
            section = None
        elif section == "cap" and re.match(r"^\d+\s", line):
            fields = line.split()
            fields[-1] = repr(float(fields[-1]) * 30)
            line = " ".join(fields) + "\n"
        target.write(line)
PYTHON
run_margin "$bad" "$work/heavy.log"
status=$?
line=$(grep -h '^FAIL compare_margin' "$work/heavy.log" | tail -1)
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "PASS fault compare_margin: heavy parasitics give $line"
  exit 0
fi
echo "FAIL fault compare_margin: status $status and no 'FAIL compare_margin' line on heavy parasitics (see $work/heavy.log)"
exit 1
