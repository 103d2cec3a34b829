#!/usr/bin/env bash
# Equivalence of the top's fill port against an earlier revision of it, in Yosys
# (equiv_make matches the registers by name, equiv_simple and equiv_induct prove
# every point). Used for the post-freeze restructuring of the request FIFO, whose
# behaviour must not change.
#   bash scripts/fill_port_equiv.sh [REVISION]          prove against REVISION (default 34f151b)
#   bash scripts/fill_port_equiv.sh --fault [REVISION]  the same with the pop term of the
#                                                       new FIFO broken; must report unproven points
# Exit 0 only when every point is proven.
set -euo pipefail
fault=0
if [[ "${1:-}" == "--fault" ]]; then fault=1; shift; fi
revision=${1:-34f151b}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git -C "$root" show "$revision:rtl/top/ccu_top_fill_port.sv" \
  | sed 's/module ccu_top_fill_port/module fill_port_gold/' > "$work/gold.sv"
sed 's/module ccu_top_fill_port/module fill_port_gate/' "$root/rtl/top/ccu_top_fill_port.sv" > "$work/gate.sv"
if (( fault )); then
  sed -i 's/entry_valid_q\[0\] \&\& i < DEPTH - 1/i < DEPTH - 1/' "$work/gate.sv"
  if ! grep -q '(i < DEPTH - 1)' "$work/gate.sv"; then
    echo "FAIL: the fault could not be planted"; exit 1
  fi
fi
if ! yosys -p "read_slang --top fill_port_gold --top fill_port_gate $work/gold.sv $work/gate.sv; \
    proc; memory; opt_clean; equiv_make fill_port_gold fill_port_gate equiv; hierarchy -top equiv; \
    equiv_simple -seq 2; equiv_induct; equiv_status -assert" > "$work/equiv.log" 2>&1; then
  grep -E 'unproven|ERROR' "$work/equiv.log" | tail -3
  echo "FAIL: fill port not proven equivalent to $revision"; exit 1
fi
grep -E 'are proven' "$work/equiv.log"
echo "PASS: fill port equivalent to $revision"
