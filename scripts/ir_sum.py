#!/usr/bin/env python3
# ==============================================================
# ir_sum.py   static IR drop summed over slice and top
# ==============================================================

import argparse
import json
import re
import sys
import tomllib

DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def fail(message):
    print(f"FAIL ir sum: {message}")
    sys.exit(1)


def read_share(limits_path):
    try:
        with open(limits_path, "rb") as stream:
            return float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct limit in {limits_path} ({error})")


# A whole run judges each rail as an item drop/NET of the check ir,
# whose text opens with the drop in percent.
def read_drops(report_path):
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{report_path} is missing or unreadable ({error})")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{report_path} holds no ir check, so the run did not reach it")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{report_path}: {name} has no measured drop ({item.get('text', '')})")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        fail(f"{report_path}: the ir check holds no drop per rail")
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("--budget", type=float, required=True, help="drop of both levels together, percent")
parser.add_argument("--slice-report", required=True)
parser.add_argument("--slice-limits", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--top-limits", required=True)
arguments = parser.parse_args()

slice_share = read_share(arguments.slice_limits)
top_share = read_share(arguments.top_limits)
slice_drops = read_drops(arguments.slice_report)
top_drops = read_drops(arguments.top_report)

# --------------------------------------------------------------
# Rails of both levels
# --------------------------------------------------------------

rails = sorted(slice_drops.keys() | top_drops.keys())
faults = []
print(f"{'rail':8} {'slice_pct':>10} {'top_pct':>10} {'sum_pct':>10} {'budget_pct':>10}")
for rail in rails:
    if rail not in slice_drops or rail not in top_drops:
        faults.append(f"{rail} is measured at one level only")
        continue
    total = slice_drops[rail] + top_drops[rail]
    print(f"{rail:8} {slice_drops[rail]:10.3f} {top_drops[rail]:10.3f} {total:10.3f} {arguments.budget:10.3f}")
    if slice_drops[rail] > slice_share:
        faults.append(f"{rail} drops {slice_drops[rail]:.3f}% in the slice, over its share of {slice_share}%")
    if top_drops[rail] > top_share:
        faults.append(f"{rail} drops {top_drops[rail]:.3f}% in the top, over its share of {top_share}%")
    if total > arguments.budget:
        faults.append(f"{rail} drops {total:.3f}% over both levels, over {arguments.budget}%")

worst = max(slice_drops.get(rail, 0) + top_drops.get(rail, 0) for rail in rails)
if faults:
    fail("; ".join(faults))
print(f"PASS ir sum: worst rail {worst:.3f}% of {arguments.budget}% over slice and top, each within its share")
