#!/bin/bash
set -u
cd "$(dirname "$0")/.."
if [ $# -gt 0 ] && { [ "$1" != "--netlist" ] || [ $# -gt 4 ]; }; then
  echo "usage: $0                                 RTL, then the fault test"
  echo "       $0 --netlist [TOP QUADRANT CENTRAL]  gate netlists, build/flow/<level>/final.v by default"
  exit 2
fi
root=$(pwd)
work=build/sim-checks/reset_x
failed=0

fail() {
  echo "FAIL $1: $2"
  failed=1
}

# Prints the bench's result lines, and fails a run that stopped before its summary.
run_bench() {
  local label=$1 image=$2 run=$3 limit=$4
  local log=$work/$label/$run.log
  timeout "$limit" vvp -n "$image" +run=$run > "$log" 2>&1
  local status=$?
  grep '^\(PASS\|FAIL\) ' "$log"
  if [ $status -eq 124 ]; then
    fail "reset_x/$run" "time-out after $limit s ($log)"
  elif ! grep -q "^\(PASS\|FAIL\) reset_x/$run: " "$log"; then
    fail "reset_x/$run" "no result, status $status ($log)"
  elif grep -q "^FAIL " "$log"; then
    failed=1
  fi
}

for tool in iverilog vvp perl; do
  command -v $tool > /dev/null || fail "reset_x/tools" "$tool is not installed"
done
[ $failed -eq 0 ] || exit 1

rtl_files() {
  local tree=$1
  echo "$tree/rtl/common/ccu_pkg.sv"
  ls "$tree"/rtl/common/*.sv | grep -v '/ccu_pkg\.sv$'
  ls "$tree"/rtl/quadrant/*.sv "$tree"/rtl/central/*.sv "$tree"/rtl/top/*.sv
}

compile() {
  local label=$1
  shift
  mkdir -p "$work/$label"
  if ! iverilog -g2012 -o "$work/$label/bench.vvp" -s reset_x_tb "$@" tests/reset_x/reset_x_tb.sv \
      > "$work/$label/compile.log" 2>&1; then
    fail "reset_x/compile" "$label did not compile ($work/$label/compile.log)"
    return 1
  fi
}

# NETLIST
if [ "${1:-}" = "--netlist" ]; then
  top=${2:-build/flow/ccu_top/final.v}
  quadrant=${3:-build/flow/ccu_quadrant/final.v}
  central=${4:-build/flow/ccu_central/final.v}
  for tool in yosys python3; do
    command -v $tool > /dev/null || fail "reset_x/tools" "$tool is not installed"
  done
  for netlist in "$top" "$quadrant" "$central"; do
    [ -s "$netlist" ] || fail "reset_x/netlist" "$netlist is missing"
  done
  [ $failed -eq 0 ] || exit 1

  label=netlist
  mkdir -p $work/$label
  if ! tests/reset_x/make_cell_models.sh $work/cells/asap7_cells.v > $work/$label/cells.log 2>&1; then
    fail "reset_x/cells" "no cell models ($work/$label/cells.log)"
    exit 1
  fi

  # The flow names some buffers after their output nets, which Verilog does not allow
  # in one scope, so the simulated copies take new instance names.
  for level in top quadrant central; do
    eval source=\$$level
    renamed=$(python3 tests/scan_flush/netlist.py legalize "$source" $work/$label/$level.v 2> $work/$label/legalize.log)
    if [ $? -ne 0 ]; then
      fail "reset_x/netlist" "could not read $source ($work/$label/legalize.log)"
      exit 1
    fi
    [ "$renamed" -eq 0 ] || echo "INFO reset_x/netlist: $renamed instances of $source renamed, their names were also net names"
  done

  compile $label $work/cells/asap7_cells.v tb/models/fakeram*.sv \
    $work/$label/top.v $work/$label/quadrant.v $work/$label/central.v || exit 1
  for run in idle offered; do
    run_bench $label $work/$label/bench.vvp $run 1800
  done
  exit $failed
fi

# RTL
compile rtl $(rtl_files "$root") tb/models/fakeram*.sv || exit 1
for run in idle offered; do
  run_bench rtl $work/rtl/bench.vvp $run 300
done

# FAULT TEST
# The fill request FIFO's valid bits lose their reset in a copy of the RTL. They hold
# their value while idle, so the check must fail on fill_req_valid.
fault=$work/fault
rm -rf $fault
mkdir -p $fault
cp -r rtl $fault/rtl
perl -0pi -e 's/if \(!rst_n\)\s*entry_valid_q <= .0;\s*else\s*(entry_valid_q <= fill_req_ready \? next_valid_popped : next_valid_held;)/$1/' \
  $fault/rtl/top/ccu_top_fill_port.sv
if cmp -s rtl/top/ccu_top_fill_port.sv $fault/rtl/top/ccu_top_fill_port.sv; then
  fail "reset_x/fault" "the reset of entry_valid_q was not found in rtl/top/ccu_top_fill_port.sv"
  exit 1
fi
compile fault $(rtl_files "$fault") tb/models/fakeram*.sv || exit 1
timeout 300 vvp -n $work/fault/bench.vvp +run=idle > $fault/idle.log 2>&1
if ! grep -q '^PASS reset_x/idle/fill_req_valid:' $work/rtl/idle.log; then
  fail "reset_x/fault" "fill_req_valid does not pass on the real RTL, so the fault shows nothing"
elif grep -q '^FAIL reset_x/idle/fill_req_valid: unknown' $fault/idle.log; then
  echo "PASS reset_x/fault: fails on fill_req_valid when the fill request FIFO loses its reset"
else
  fail "reset_x/fault" "no FAIL on fill_req_valid with the fill request FIFO out of reset ($fault/idle.log)"
fi
exit $failed
