#!/bin/bash
set -u
cd "$(dirname "$0")/.."
if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ] || [ $# -gt 3 ]; then
  echo "usage: $0 [TOP QUADRANT CENTRAL]   (gate netlists, build/flow/<level>/final.v by default)"
  exit 2
fi
top=${1:-build/flow/ccu_top/final.v}
quadrant=${2:-build/flow/ccu_quadrant/final.v}
central=${3:-build/flow/ccu_central/final.v}
work=build/sim-checks/scan_flush
limit=3600
failed=0

fail() {
  echo "FAIL $1: $2"
  failed=1
}

for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "scan_flush/tools" "$tool is not installed"
done
for netlist in "$top" "$quadrant" "$central"; do
  [ -s "$netlist" ] || fail "scan_flush/netlist" "$netlist is missing"
done
[ $failed -eq 0 ] || exit 1
rm -rf $work/design $work/fault
mkdir -p $work/design $work/fault

# CELL MODELS
cells=build/sim-checks/cells/asap7_cells.v
if ! tests/reset_x/make_cell_models.sh $cells > $work/cells.log 2>&1; then
  fail "scan_flush/cells" "no cell models ($work/cells.log)"
  exit 1
fi

# NETLISTS
# The flow names some buffers after their output nets, which Verilog does not allow
# in one scope, so the simulated copies take new instance names.
for level in top quadrant central; do
  eval source=\$$level
  renamed=$(python3 tests/scan_flush/netlist.py legalize "$source" $work/design/$level.v 2> $work/legalize.log)
  if [ $? -ne 0 ]; then
    fail "scan_flush/netlist" "could not read $source ($work/legalize.log)"
    exit 1
  fi
  [ "$renamed" -eq 0 ] || echo "INFO scan_flush/netlist: $renamed instances of $source renamed, their names were also net names"
done

chains() {
  python3 tests/scan_flush/netlist.py chains --cells $cells $(printf -- '--cells %s ' tb/models/fakeram*.sv) \
    --output $1/chains.json $1/top.v $1/quadrant.v $1/central.v
}
if ! chains $work/design > $work/design/chains.log 2>&1; then
  fail "scan_flush/structure" "the chains could not be traced ($work/design/chains.log)"
  exit 1
fi

# FAULTED COPY
# Two flops of the top's chains 40 and 41 swap their SI nets, and one flop of chain 35
# in the central partition gets its SI tied low.
read swap_first swap_second cut < <(python3 -c '
import json, sys
chains = json.load(open(sys.argv[1]))["chains"]
def pick(index, position):
    flops = chains[index]["flops"]
    return flops[min(position, len(flops) - 1)] if flops else "none"
print(pick(40, 100), pick(41, 200), pick(35, 300).split("/", 1)[-1])
' $work/design/chains.json)
cp $work/design/quadrant.v $work/fault/quadrant.v
if ! python3 tests/scan_flush/netlist.py fault swap $work/design/top.v $work/fault/top.v "$swap_first" "$swap_second" \
    > $work/fault/fault.log 2>&1 ||
   ! python3 tests/scan_flush/netlist.py fault cut $work/design/central.v $work/fault/central.v "$cut" \
    >> $work/fault/fault.log 2>&1 ||
   ! chains $work/fault >> $work/fault/fault.log 2>&1; then
  fail "scan_flush/fault" "the faulted copy could not be made ($work/fault/fault.log)"
  exit 1
fi

# SIMULATION
# Every chain is loaded and shifted for its length plus 200 cycles, so at least 200
# bits of each chain pass every one of its flops and are compared at scan_out.
longest=$(python3 -c 'import json, sys; print(max(len(c["flops"]) for c in json.load(open(sys.argv[1]))["chains"]))' \
  $work/design/chains.json)
cycles=$((longest + 200))
for copy in design fault; do
  if ! iverilog -g2012 -o $work/$copy/bench.vvp -s scan_flush_tb $cells tb/models/fakeram*.sv \
      $work/$copy/top.v $work/$copy/quadrant.v $work/$copy/central.v tests/scan_flush/scan_flush_tb.sv \
      > $work/$copy/compile.log 2>&1; then
    fail "scan_flush/compile" "$copy netlists did not compile ($work/$copy/compile.log)"
    exit 1
  fi
done

# The faulted copy runs beside the real one, each on one thread.
for copy in design fault; do
  timeout $limit vvp -n $work/$copy/bench.vvp +cycles=$cycles +trace=$work/$copy/trace.txt \
    > $work/$copy/simulation.log 2>&1 &
  eval ${copy}_job=$!
done
wait $design_job
design_status=$?
wait $fault_job
fault_status=$?

# CHECK
for copy in design fault; do
  eval status=\$${copy}_status
  if [ $status -eq 124 ]; then
    fail "scan_flush/simulation" "$copy time-out after $limit s"
  elif ! grep -q '^INFO scan_flush/bench' $work/$copy/simulation.log; then
    fail "scan_flush/simulation" "$copy stopped with status $status ($work/$copy/simulation.log)"
  fi
done
[ $failed -eq 0 ] || exit 1

python3 tests/scan_flush/check_flush.py --chains $work/design/chains.json --trace $work/design/trace.txt \
  | tee $work/design/check.log
[ ${PIPESTATUS[0]} -eq 0 ] || failed=1

# FAULT TEST
python3 tests/scan_flush/check_flush.py --chains $work/fault/chains.json --trace $work/fault/trace.txt \
  > $work/fault/check.log
failing=$(grep -o '^FAIL scan_flush/chain_[0-9]*' $work/fault/check.log | sed 's/.*_//' | tr '\n' ' ')
if [ "$failing" = "35 40 41 " ]; then
  echo "PASS scan_flush/fault: chains 40 and 41 fail with the SI pins of $swap_first and $swap_second swapped, chain 35 with the SI of $cut tied low, no other chain fails"
else
  fail "scan_flush/fault" "chains failing on the faulted copy: ${failing:-none}, 35 40 41 expected ($work/fault/check.log)"
fi
exit $failed
