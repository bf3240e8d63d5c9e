#!/usr/bin/env python3
# ==============================================================
# readme_figures.py   README results against the sign-off figures
# ==============================================================

import json
import re
import sys

NUMBER = re.compile(r"[-+]?\d+(?:\.(\d+))?")

# Each README row, by the start of its target, and the figures that its
# numbers stand for, in their order. A list takes the worst over modes.
# The clock slew row is left out, because sign-off gives that figure at
# the typical corner and the README at the slow one.
ROWS = {
    "Setup slack, aged slow corner, func": [["setup_slack_func_aged_slow_1p08V_125C_ns"]],
    "Hold slack, slow / fast corner": [["hold_slack_func_aged_slow_1p08V_125C_ns", "hold_slack_shift_aged_slow_1p08V_125C_ns"],
                                       ["hold_slack_func_fast_1p32V_m40C_ns", "hold_slack_shift_fast_1p32V_m40C_ns"]],
    "Static IR drop": [["ir_drop_pct"]],
}


def fail(message):
    print(f"FAIL readme figures: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("give README.md, the slice's report.json and the top's report.json")
try:
    with open(sys.argv[1]) as stream:
        lines = stream.read().splitlines()
    levels = {}
    for level, path in (("Slice", sys.argv[2]), ("Top", sys.argv[3])):
        with open(path) as stream:
            levels[level] = json.load(stream).get("figures", {})
except (OSError, ValueError) as error:
    fail(f"an input is missing or unreadable ({error})")

# --------------------------------------------------------------
# Results table
# --------------------------------------------------------------

header = next((line for line in lines if line.startswith("| Target |")), None)
if header is None:
    fail("README.md has no table of targets")
columns = [cell.strip() for cell in header.strip("|").split("|")]
rows = {}
for line in lines:
    cells = [cell.strip() for cell in line.strip("|").split("|")]
    if line.startswith("|") and len(cells) == len(columns):
        rows[cells[0]] = dict(zip(columns, cells))

faults = []
compared = 0
for target, groups in ROWS.items():
    row = next((cells for name, cells in rows.items() if name.startswith(target)), None)
    if row is None:
        faults.append(f"no row '{target}'")
        continue
    for level, figures in levels.items():
        written = [(float(match.group(0)), len(match.group(1) or "")) for match in NUMBER.finditer(row[level])]
        measured = [min(figures[name] for name in group if name in figures) if any(name in figures for name in group)
                    else None for group in groups]
        if all(value is None for value in measured):
            if written:
                faults.append(f"{target}, {level}: the README gives {row[level]}, the run measured nothing")
            continue
        if len(written) != len(groups):
            faults.append(f"{target}, {level}: the README gives '{row[level]}', the run measured "
                          + " / ".join("none" if value is None else f"{value:.4g}" for value in measured))
            continue
        for (value, places), figure in zip(written, measured):
            compared += 1
            if figure is None or abs(figure - value) > 0.5 * 10 ** -places + 1e-9:
                faults.append(f"{target}, {level}: the README gives {value}, the run measured {figure}")
        print(f"{level:6} {target:40} README {row[level]:24} run "
              + " / ".join("none" if value is None else f"{value:.4g}" for value in measured))

if faults:
    fail("; ".join(faults))
print(f"PASS readme figures: {compared} figures agree with the README")
