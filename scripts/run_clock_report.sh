#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: $0 ccu_quadrant|ccu_central|ccu_top|flat [--mode func|shift] [--corners \"SS FF\"] [--quadrant OUT] [--central OUT] [--top OUT] [--views DIR] [--work DIR]"
level=${1:-}
case $level in
  ccu_quadrant|ccu_central|ccu_top|flat) shift ;;
  *) echo "$usage"; echo "FAIL clock_report: no level given"; exit 2 ;;
esac

quadrant=${QUADRANT_OUT:-build/signoff/ccu_quadrant}
central=${CENTRAL_OUT:-build/signoff/ccu_central}
top=${TOP_OUT:-build/signoff/ccu_top}
views=${BLOCK_VIEWS:-build/flow}
work=${CLOCK_WORK:-build/clock-report/$level}
mode=func
corners="SS FF"
unannotated_limit=${FLAT_UNANNOTATED_MAX:-10}

while [ $# -gt 0 ]; do
  case $1 in
    --mode) mode=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --quadrant) quadrant=$2; shift 2 ;;
    --central) central=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "$usage"; echo "FAIL clock_report: unknown argument $1"; exit 2 ;;
  esac
done

if ! command -v sta > /dev/null; then
  echo "FAIL clock_report: sta is not on PATH"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

failed=0
for corner in $corners; do
  session=${mode}_$corner
  started=$(date +%s)
  TIMING_LEVEL=$level TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_CLOCKS=propagated \
    TIMING_WORK=$work/$session TIMING_THREADS=${CLOCK_THREADS:-4} BLOCK_VIEWS=$(realpath -m "$views") \
    QUADRANT_OUT=$(realpath -m "$quadrant") CENTRAL_OUT=$(realpath -m "$central") TOP_OUT=$(realpath -m "$top") \
    sta -no_init -exit scripts/clock_report.tcl > "$work/$session.log" 2>&1 < /dev/null
  status=$?
  grep -E '^(DESIGN|ANNOTATION|REGISTERS|CLOCK|VERSUS|ERROR) ' "$work/$session.log"
  echo "SESSION $level $mode $corner: status $status, $(( $(date +%s) - started )) s, log $work/$session.log"

  read -r _ _ _ bare partial _ <<< "$(grep -h "^ANNOTATION $mode $corner " "$work/$session.log")"
  if [ $status -ne 0 ]; then
    echo "FAIL $level $mode $corner: session ended with status $status"
    failed=1
  elif ! grep -q "^CLOCK $level $mode $corner all " "$work/$session.log"; then
    echo "FAIL $level $mode $corner: no latency read from the session"
    failed=1
  elif ! [[ ${bare:-} =~ ^[0-9]+$ && ${partial:-} =~ ^[0-9]+$ ]] || [ $((bare + partial)) -gt "$unannotated_limit" ]; then
    echo "FAIL $level $mode $corner: parasitics missing on ${bare:-?} nets and partial on ${partial:-?} (at most $unannotated_limit)"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL clock_report: $level"
  exit 1
fi
echo "PASS clock_report: $level, $mode at $corners"
