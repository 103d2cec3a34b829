#!/bin/bash
source "$(dirname "$0")/fault_common.sh"
work=build/checks-layout/faults/drop_split
mkdir -p "$work"

# REPORTS
# Each report copies signoff's layout: checks.ir.items holds drop/NET with its
# text, and checks.ir.figures the worst rail.
python3 - "$work" <<'PYTHON'
import json
import sys

folder = sys.argv[1]


def report(name, level, rails, figure=None, checks=None):
    items = [{"name": f"drop/{rail}", "status": status, "text": text} for rail, status, text in rails]
    figures = {} if figure is None else {"ir_drop_pct": {"value": figure, "recorded": False, "scale": None}}
    body = {"version": "1.6d", "name": level, "top": level, "verdict": "PARTIAL", "release": False, "not_run": [],
            "figures": {key: value["value"] for key, value in figures.items()},
            "checks": checks if checks is not None else
            {"ir": {"status": "pass", "seconds": 1.0, "items": items, "figures": figures, "notes": []}}}
    with open(f"{folder}/{name}.json", "w") as stream:
        json.dump(body, stream, indent=1)


def rail(net, value):
    return (net, "pass", f"{value:.5g} % (at most 5), {value * 6.3:.3g} mV at u_spare_0 (10.2, 20.4)")


report("top_good", "ccu_top", [rail("VDD", 0.84), rail("VSS", 0.61)], 0.84)
report("partition_good", "ccu_quadrant", [rail("VDD", 1.4), rail("VSS", 1.1)], 1.4)
report("top_high", "ccu_top", [rail("VDD", 1.2), rail("VSS", 0.61)], 1.2)
report("partition_high", "ccu_central", [rail("VDD", 1.7), rail("VSS", 1.1)], 1.7)
report("no_vss", "ccu_top", [rail("VDD", 0.84)], 0.84)
report("unparsed", "ccu_top", [("VDD", "pass", "about one percent"), rail("VSS", 0.61)], 0.61)
report("error", "ccu_top", [rail("VDD", 0.84), ("VSS", "error", "VSS is not in one piece; see the check grid")])
report("figure", "ccu_top", [rail("VDD", 0.84), rail("VSS", 0.61)], 0.5)
report("no_ir", "ccu_top", [], checks={"lock": {"status": "pass", "seconds": 0.0, "items": [], "figures": {}, "notes": []}})
PYTHON

# CONTROLS AND FAULTS
for control in top_good:ccu_top partition_good:ccu_quadrant; do
  name=${control%:*}
  run_check "$work/$name.log" python3 scripts/checks/drop_split.py ${control#*:} "$work/$name.json"
  status=$?
  for item in VDD VSS figure; do
    expect_pass "drop_split $name" drop_split/$item: "$work/$name.log"
  done
  [ $status -eq 0 ] || { echo "FAIL fault drop_split $name: status $status"; missed=$((missed + 1)); }
done
for fault in top_high:ccu_top:VDD partition_high:ccu_central:VDD no_vss:ccu_top:VSS unparsed:ccu_top:VDD \
             error:ccu_top:VSS figure:ccu_top:figure no_ir:ccu_top:report missing:ccu_top:report wrong_level:ccu_central:report; do
  IFS=: read name level item <<< "$fault"
  case $name in
    missing) file=$work/missing.json ;;
    wrong_level) file=$work/top_good.json ;;
    *) file=$work/$name.json ;;
  esac
  run_check "$work/$name.log" python3 scripts/checks/drop_split.py $level "$file"
  expect_failure "drop_split $name" $? drop_split/$item: "$work/$name.log"
done
exit $((missed > 0))
