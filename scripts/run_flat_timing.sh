#!/bin/bash
set -u
cd "$(dirname "$0")/.."

quadrant=${QUADRANT_OUT:-build/signoff/ccu_quadrant}
central=${CENTRAL_OUT:-build/signoff/ccu_central}
top=${TOP_OUT:-build/signoff/ccu_top}
work=${FLAT_WORK:-build/flat-timing/run}
clocks=${TIMING_CLOCKS:-propagated}
modes=${FLAT_MODES:-func shift}
corners="SS FF"
unannotated_limit=${FLAT_UNANNOTATED_MAX:-10}

while [ $# -gt 0 ]; do
  case $1 in
    --quadrant) quadrant=$2; shift 2 ;;
    --central) central=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --clocks) clocks=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    *)
      echo "usage: $0 [--quadrant OUT] [--central OUT] [--top OUT] [--work DIR] [--clocks propagated|ideal] [--modes \"func shift\"]"
      echo "FAIL flat_timing: unknown argument $1"
      exit 2 ;;
  esac
done

if ! command -v sta > /dev/null; then
  echo "FAIL flat_timing: sta is not on PATH"
  exit 1
fi
if [ "$clocks" != propagated ] && [ "$clocks" != ideal ]; then
  echo "FAIL flat_timing: --clocks is propagated or ideal, not $clocks"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work"

# SESSIONS
# One corner a session, so that no view of one corner leaks into another.
failures=()
for mode in $modes; do
  for corner in $corners; do
    session=${mode}_$corner
    started=$(date +%s)
    TIMING_LEVEL=flat TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_CLOCKS=$clocks \
      TIMING_WORK=$work/$session TIMING_THREADS=${FLAT_THREADS:-4} \
      QUADRANT_OUT=$(realpath -m "$quadrant") CENTRAL_OUT=$(realpath -m "$central") TOP_OUT=$(realpath -m "$top") \
      sta -no_init -exit scripts/flat_timing.tcl > "$work/$session.log" 2>&1 < /dev/null
    status=$?
    grep -E '^(DESIGN|BOUNDARY|UNCERTAINTY|ANNOTATION|UNANNOTATED|FLAT|SPLIT|PATH|ERROR) ' "$work/$session.log"
    echo "SESSION $mode $corner: status $status, $(( $(date +%s) - started )) s, log $work/$session.log"
    if [ $status -ne 0 ]; then
      failures+=("$mode $corner: session ended with status $status ($(grep -m1 '^ERROR ' "$work/$session.log" || tail -n 1 "$work/$session.log"))")
    fi
  done
done

# VERDICT
echo
number='^[+-]?[0-9]+(\.[0-9]+)?$'
for mode in $modes; do
  for corner in $corners; do
    for check in setup hold; do
      line=$(grep -h "^FLAT $mode $corner $check " "$work/${mode}_$corner.log" 2>/dev/null)
      read -r _ _ _ _ wns tns <<< "$line"
      if ! [[ ${wns:-} =~ $number && ${tns:-} =~ $number ]]; then
        echo "FAIL $mode $corner $check: no result read from the session"
        failures+=("$mode $corner $check unread")
      elif awk -v wns="$wns" 'BEGIN { exit !(wns < 0) }'; then
        echo "FAIL $mode $corner $check: WNS $wns ps, TNS $tns ps"
        failures+=("$mode $corner $check")
      else
        echo "PASS $mode $corner $check: WNS $wns ps"
      fi
    done
    line=$(grep -h "^ANNOTATION $mode $corner " "$work/${mode}_$corner.log" 2>/dev/null)
    read -r _ _ _ bare partial _ <<< "$line"
    if ! [[ ${bare:-} =~ ^[0-9]+$ && ${partial:-} =~ ^[0-9]+$ ]]; then
      echo "FAIL $mode $corner parasitics: no annotation count read from the session"
      failures+=("$mode $corner annotation unread")
    elif [ $((bare + partial)) -gt "$unannotated_limit" ]; then
      echo "FAIL $mode $corner parasitics: $bare nets without and $partial with partial parasitics, more than $unannotated_limit"
      failures+=("$mode $corner annotation")
    else
      echo "PASS $mode $corner parasitics: $bare nets without and $partial with partial parasitics (at most $unannotated_limit)"
    fi
  done
done
for failure in "${failures[@]}"; do
  case $failure in
    *session*) echo "FAIL $failure" ;;
  esac
done

# The last line is the verdict, for callers that read only it.
if [ ${#failures[@]} -gt 0 ]; then
  echo "FAIL flat_timing: ${#failures[@]} of the checks above"
  exit 1
fi
echo "PASS flat_timing: $(echo $modes | wc -w) modes at SS and FF"
