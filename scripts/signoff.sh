#!/bin/bash
# Builds every level to GDS, runs the sign-off command on each and the
# project's own checks, and prints one summary.
set -u
cd "$(dirname "$0")/.."

levels="ccu_quadrant ccu_central ccu_top"
threads=${FLOW_THREADS:-4}
# SIGNOFF_RECORD=1 renews runs/signoff.csv from each level's whole run, after
# a rebuild that is meant to move the figures (the command's record check).
record_flag=${SIGNOFF_RECORD:+--record}
logs=build/signoff-logs
rm -rf "$logs"
mkdir -p "$logs"
summary=()
failed=0

record() {
  local status=$1 name=$2 text=$3
  if [ "$status" -eq 0 ]; then
    summary+=("$(printf 'PASS %-28s %s' "$name" "$text")")
  else
    summary+=("$(printf 'FAIL %-28s %s' "$name" "$text")")
    failed=$((failed + 1))
  fi
}

run() {
  local name=$1
  shift
  local begin=$(date +%s)
  "$@" > "$logs/$name.log" 2>&1 < /dev/null
  local status=$?
  echo "$status $(( $(date +%s) - begin ))"
}

# BUILD
# The partitions go side by side; the top needs their views.
build_level() {
  make FLOW_THREADS=$threads gds-$1 && { [ $1 = ccu_top ] || make FLOW_THREADS=$threads abstract-$1; }
}
( run build-ccu_quadrant build_level ccu_quadrant > "$logs/build-ccu_quadrant.status" ) &
( run build-ccu_central build_level ccu_central > "$logs/build-ccu_central.status" ) &
wait
built=""
for level in ccu_quadrant ccu_central; do
  read status seconds < "$logs/build-$level.status"
  record $status build/$level "${seconds} s, log $logs/build-$level.log"
  [ $status -eq 0 ] && built="$built $level"
done

# SIGN-OFF
# A partition's whole run goes beside the top's build, and comes before the
# top's run, whose levels check reads it.
signoff_level() {
  local level=$1
  if [[ $built != *$level* ]]; then
    echo "1 0 not run: the level did not build" > "$logs/signoff-$level.status"
    return
  fi
  read status seconds <<< "$(run signoff-$level signoff run signoff/$level.toml $record_flag --out build/signoff/$level)"
  verdict=$(grep -h '^SIGNOFF' "$logs/signoff-$level.log" | tail -1)
  [[ $verdict == "SIGNOFF PASS"* ]] && status=0 || status=1
  echo "$status $seconds ${verdict:-no verdict}" > "$logs/signoff-$level.status"
}
record_signoff() {
  local level=$1 status seconds verdict
  read status seconds verdict < "$logs/signoff-$level.status"
  record $status signoff/$level "$verdict, $seconds s"
}

for level in ccu_quadrant ccu_central; do
  signoff_level $level &
done
if [[ $built == *ccu_quadrant*ccu_central* ]]; then
  read status seconds <<< "$(run build-ccu_top build_level ccu_top)"
  record $status build/ccu_top "${seconds} s, log $logs/build-ccu_top.log"
  [ $status -eq 0 ] && built="$built ccu_top"
else
  record 1 build/ccu_top "not run: a partition did not build"
fi
wait
signoff_level ccu_top &
top_signoff=$!

# OWN CHECKS
# The drop split reads a level's sign-off report, so the top's layout checks
# wait for its run.
level_checks() {
  local level=$1
  if [[ $built != *$level* ]]; then
    record 1 checks/$level "not run: the level did not build"
    return
  fi
  read status seconds <<< "$(run layout-$level bash scripts/checks/run_layout_checks.sh $level build/flow/$level/final.odb)"
  record $status layout/$level "$(grep -h '^LAYOUT' "$logs/layout-$level.log" | tail -1)"
  read status seconds <<< "$(run floorplan-$level env LEVEL=$level DB=build/flow/$level/final.odb \
    openroad -exit -no_init -threads $threads scripts/check_floorplan.tcl)"
  record $status floorplan/$level "$(grep -h '^FLOORPLAN' "$logs/floorplan-$level.log" | tail -1)"
  # The compare margin reads the central partition's sign-off netlist and
  # parasitics, and the stub fault needs a routed database.
  if [ $level = ccu_central ]; then
    read status seconds <<< "$(run compare_margin bash scripts/run_compare_margin.sh)"
    record $status compare_margin "$(grep -h '^\(PASS\|FAIL\) compare_margin' "$logs/compare_margin.log" | tail -1)"
    read status seconds <<< "$(run compare_margin_fault env MARGIN_WORK=build/compare-margin-fault bash scripts/run_compare_margin.sh --fault)"
    record $status compare_margin_fault "$(grep -h '^\(PASS\|FAIL\) fault' "$logs/compare_margin_fault.log" | tail -1)"
  fi
  if [ $level = ccu_quadrant ]; then
    read status seconds <<< "$(run faults-routed env FAULTS="spares:build/flow/ccu_quadrant/final.odb" \
      bash scripts/checks/fault_layout_checks.sh)"
    record $status faults/routed "$(grep -h '^FAULTS' "$logs/faults-routed.log" | tail -1)"
  fi
}
level_checks ccu_quadrant
level_checks ccu_central

read status seconds <<< "$(run reset_x bash scripts/run_reset_x.sh)"
record $status reset_x "$(grep -h '^\(PASS\|FAIL\)' "$logs/reset_x.log" | tail -1)"

if [[ $built == *ccu_top* ]]; then
  read status seconds <<< "$(run scan_flush bash scripts/run_scan_flush.sh \
    build/flow/ccu_top/final.v build/flow/ccu_quadrant/final.v build/flow/ccu_central/final.v)"
  record $status scan_flush "$(grep -h '^\(PASS\|FAIL\)' "$logs/scan_flush.log" | tail -1)"
  read status seconds <<< "$(run flat_timing bash scripts/run_flat_timing.sh)"
  record $status flat_timing "$(grep -h '^\(PASS\|FAIL\)' "$logs/flat_timing.log" | tail -1)"
else
  record 1 scan_flush "not run: the top did not build"
  record 1 flat_timing "not run: the top did not build"
fi

wait $top_signoff
level_checks ccu_top
for level in $levels; do
  record_signoff $level
done

# SUMMARY
printf '%s\n' "${summary[@]}" | tee "$logs/summary"
echo "$(( ${#summary[@]} - failed )) passed, $failed failed" | tee -a "$logs/summary"
[ $failed -eq 0 ]
