#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
level=${1:?usage: run_layout_checks.sh LEVEL [DB]}
db=${2:-build/flow/$level/final.odb}
report=${REPORT:-build/signoff/$level/report.json}
logs=build/checks-layout/$level
mkdir -p "$logs"

case $level in
  ccu_quadrant | ccu_central) checks="vt_mix spares drop_split" ;;
  ccu_top) checks="vt_mix spares channels m7_reservation drop_split" ;;
  *) echo "FAIL layout: unknown level $level"; exit 1 ;;
esac
# Before sign-off has run, CHECKS names a subset.
checks=${CHECKS:-$checks}

# A check passes only with status 0, at least one PASS line and no FAIL line,
# so a crash, a time-out or a script that prints nothing fails.
passed=0
failed=()
for check in $checks; do
  log=$logs/$check.log
  case $check in
    drop_split) command=(python3 scripts/checks/drop_split.py "$level" "$report") ;;
    m7_reservation) command=(env DB="$db" openroad -python -exit -no_init -threads 2 scripts/checks/m7_reservation.py) ;;
    *) command=(env LEVEL="$level" DB="$db" openroad -exit -no_init -threads 2 scripts/checks/$check.tcl) ;;
  esac
  timeout 1800 "${command[@]}" > "$log" 2>&1 < /dev/null
  status=$?
  grep -E '^(PASS|FAIL|STRIP) ' "$log"
  if [ $status -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '^FAIL ' "$log"; then
    passed=$((passed + 1))
  else
    grep -q '^FAIL ' "$log" || echo "FAIL $check: status $status with no verdict (see $log)"
    failed+=("$check")
  fi
done

total=$(wc -w <<< "$checks")
if [ ${#failed[@]} -eq 0 ]; then
  echo "LAYOUT $level: $passed of $total checks passed on $db"
  exit 0
fi
echo "LAYOUT $level: $passed of $total checks passed on $db, failed: ${failed[*]}"
exit 1
