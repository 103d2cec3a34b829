#!/bin/bash
set -u
cd "$(dirname "$0")/.."

levels="ccu_quadrant ccu_central ccu_top"
function_checks=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
threads=${FLOW_THREADS:-4}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
started=$(date +%s)

# Runs one step with its output in a log, and prints one line for it.
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  mkdir -p "$(dirname "$logs/$name.log")"
  "$@" > "$logs/$name.log" 2>&1 < /dev/null
  local status=$?
  local seconds=$(( $(date +%s) - begin ))
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS %-34s %5d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-34s %5d s  (status %d, %s)\n' "$name" "$seconds" "$status" "$logs/$name.log"
    [ -n "${quiet:-}" ] || tail -n 15 "$logs/$name.log" | sed 's/^/     /'
  fi
  return $status
}

# A step whose input was never made fails without running.
missing() {
  failed=$((failed + 1))
  printf 'FAIL %-34s        (not run: %s)\n' "$1" "$2"
}

# TOOLS
for tool in signoff openroad yosys verilator make; do
  if ! command -v $tool > /dev/null; then
    missing "tool/$tool" "$tool is not installed"
  fi
done

# FUNCTION
# On a CI machine these runs go beside the flow, which is the long pole.
function_group() {
  passed=0
  failed=0
  for level in $levels; do
    step "function/$level" signoff run signoff/$level.toml --only "$function_checks" --out build/signoff-ci/$level
    grep -h '^SIGNOFF' "$logs/function/$level.log" | cut -c1-160 | sed 's/^/     /'
  done
  echo "$passed $failed" > "$logs/function.count"
}

collect_function_group() {
  cat "$logs/function.out"
  group_passed=0
  group_failed=1
  [ -s "$logs/function.count" ] && read group_passed group_failed < "$logs/function.count"
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
}

beside=${CI_PARALLEL:-${CI:-false}}
if [ "$beside" = true ]; then
  ( function_group ) > "$logs/function.out" 2>&1 &
  function_job=$!
else
  ( function_group ) > "$logs/function.out" 2>&1
  collect_function_group
fi

# FLOW
# The quadrant is placed; the other levels stop at synthesis. A database is
# judged only if its step passed in this run.
placed=""
if step flow/synth-ccu_quadrant make FLOW_THREADS=$threads synth-ccu_quadrant; then
  step flow/place-ccu_quadrant make FLOW_THREADS=$threads place-ccu_quadrant && placed=build/flow/ccu_quadrant/place.odb
else
  missing flow/place-ccu_quadrant "the quadrant did not synthesize"
fi
step flow/synth-ccu_central make FLOW_THREADS=$threads synth-ccu_central && central=build/flow/ccu_central/synth.v || central=""
step flow/synth-ccu_top make FLOW_THREADS=$threads synth-ccu_top && top=build/flow/ccu_top/synth.v || top=""

if [ "$beside" = true ]; then
  wait $function_job
  collect_function_group
fi

# EARLY SIGN-OFF
for pair in "ccu_quadrant $placed" "ccu_central $central" "ccu_top $top"; do
  set -- $pair
  if [ -n "${2:-}" ]; then
    step "early/$1" signoff run signoff/$1.toml --early $2 --out build/signoff-ci/$1.early
    grep -h '^SIGNOFF' "$logs/early/$1.log" | cut -c1-160 | sed 's/^/     /'
  else
    missing "early/$1" "its flow step failed"
  fi
done

# FLOORPLAN AND SCAN TARGETS
if [ -n "$placed" ]; then
  quiet=1 step floorplan/ccu_quadrant env LEVEL=ccu_quadrant DB=$placed \
    openroad -exit -no_init -threads $threads scripts/check_floorplan.tcl
  grep -h '^\(PASS\|FAIL\) ' "$logs/floorplan/ccu_quadrant.log" | sed 's/^/     /'
  step floorplan/ccu_quadrant-fault bash scripts/check_floorplan_fault.sh ccu_quadrant $placed
  quiet=1 step layout/ccu_quadrant env CHECKS="vt_mix spares" bash scripts/checks/run_layout_checks.sh ccu_quadrant $placed
  grep -h '^\(PASS\|FAIL\) ' "$logs/layout/ccu_quadrant.log" | sed 's/^/     /'
  step layout/faults env FAULTS="vt_mix:$placed spares:$placed drop_split:" bash scripts/checks/fault_layout_checks.sh
else
  missing floorplan/ccu_quadrant "no placed quadrant"
  missing floorplan/ccu_quadrant-fault "no placed quadrant"
  missing layout/ccu_quadrant "no placed quadrant"
  missing layout/faults "no placed quadrant"
fi

# RESET
# Four-state run of the RTL: no control output unknown after reset.
step reset_x bash scripts/run_reset_x.sh
grep -h '^\(PASS\|FAIL\) ' "$logs/reset_x.log" | sed 's/^/     /'

minutes=$(( ($(date +%s) - started + 59) / 60 ))
echo "CI took about $minutes min"
echo "$passed passed, $failed failed" | tee "$logs/summary"
[ $failed -eq 0 ]
