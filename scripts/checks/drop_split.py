#!/usr/bin/env python3
import json
import math
import re
import sys

# DROP BUDGETS
# The partitions' and the top's drops add, so the 2.5% per rail is split.
limits = {"ccu_quadrant": 1.5, "ccu_central": 1.5, "ccu_top": 1.0}
rails = ["VDD", "VSS"]

failures = 0


def item(name, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} drop_split/{name}: {text}")
    failures += not passed


def give_up(text):
    item("report", False, text)
    sys.exit(1)


if len(sys.argv) not in (2, 3) or sys.argv[1] not in limits:
    give_up(f"usage: drop_split.py LEVEL [REPORT], LEVEL one of {', '.join(limits)}")
level = sys.argv[1]
report_file = sys.argv[2] if len(sys.argv) == 3 else f"build/signoff/{level}/report.json"
limit = limits[level]

# REPORT
try:
    with open(report_file) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    give_up(f"{report_file} cannot be read ({error})")
if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
    give_up(f"{report_file} holds no checks")
if report.get("top") != level:
    give_up(f"{report_file} is a sign-off run of {report.get('top')!r}, not {level}")
ir = report["checks"].get("ir")
if not isinstance(ir, dict) or not isinstance(ir.get("items"), list):
    left_out = " (the run left ir out)" if "ir" in report.get("not_run", []) else ""
    give_up(f"{report_file} has no ir check{left_out}")

# RAILS
# signoff writes one item drop/NET per supply net, as "0.84 % (at most 5),
# 6.1 mV at INSTANCE (X, Y)". Any other item in the check means it could not
# judge that net, or the whole check did not run.
drops = {}
for entry in ir["items"]:
    name, status, text = (entry.get(key) if isinstance(entry, dict) else None for key in ("name", "status", "text"))
    rail = name[len("drop/"):] if isinstance(name, str) and name.startswith("drop/") else None
    if rail is None:
        item(name or "report", False, f"ir item {name!r} is {status}: {text}")
        continue
    if status == "error":
        item(rail, False, f"signoff could not measure {rail}: {text}")
        continue
    found = re.match(r"([-+0-9.eE]+) % \(at most [-+0-9.eE]+\)(?:, (.*))?$", text or "")
    try:
        value = float(found.group(1))
    except (AttributeError, ValueError):
        item(rail, False, f"unparsed drop text {text!r}")
        continue
    if not math.isfinite(value):
        item(rail, False, f"drop of {rail} is {value}")
        continue
    drops[rail] = value
    where = f", {found.group(2)}" if found.group(2) else ""
    item(rail, value <= limit, f"static drop {value:.3g}% (at most {limit:g}% at {level}){where}")

for rail in rails:
    if rail not in drops and not any(isinstance(entry, dict) and entry.get("name") == f"drop/{rail}" for entry in ir["items"]):
        item(rail, False, f"{report_file} gives no static drop for {rail}")

# FIGURE
# The check's ir_drop_pct is the worst rail and is written only when every
# rail was measured, so it must agree with the items.
figure = ir.get("figures", {}).get("ir_drop_pct") if isinstance(ir.get("figures"), dict) else None
value = figure.get("value") if isinstance(figure, dict) else None
if not isinstance(value, (int, float)) or isinstance(value, bool):
    item("figure", False, f"{report_file} has no ir_drop_pct figure")
elif not drops or not math.isclose(value, max(drops.values()), rel_tol=1e-4, abs_tol=1e-9):
    item("figure", False, f"ir_drop_pct {value:.5g}% does not match the worst rail "
                          f"({max(drops.values()):.5g}%)" if drops else f"ir_drop_pct {value:.5g}% with no rail measured")
else:
    item("figure", value <= limit, f"worst rail {value:.3g}% (at most {limit:g}% at {level})")

sys.exit(1 if failures else 0)
