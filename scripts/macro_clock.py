#!/usr/bin/env python3
# ==============================================================
# macro_clock.py   SRAM clock offset and slack check
# ==============================================================

import argparse
import sys

MACRO_COLUMNS = ["macro", "pin", "offset_ns", "read_endpoints", "read_slack_ns", "input_slack_ns", "enable_slack_ns"]


def fail(message):
    print(f"FAIL macro clock: {message}")
    sys.exit(1)


# A value the report could not measure is written as "-".
def value_of(text):
    return None if text == "-" else float(text)


def shown(value):
    return "-" if value is None else f"{value:.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("--least", type=float, required=True, help="least offset of a read port, ns")
parser.add_argument("--most", type=float, required=True, help="largest offset of a read port, ns")
parser.add_argument("--period", type=float, required=True, help="core period of the session, ns")
parser.add_argument("--macros", type=int, required=True, help="SRAM macros of the level")
parser.add_argument("--read-pin", default="A_CLK", help="clock pin of the read port")
parser.add_argument("report", help="TSV of scripts/macro_clock.tcl")
arguments = parser.parse_args()

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

try:
    with open(arguments.report) as stream:
        lines = stream.read().splitlines()
except OSError as error:
    fail(f"{arguments.report} is missing or unreadable ({error})")

period = None
headers = {}
ports = []
for line_number, line in enumerate(lines, 1):
    where = f"{arguments.report}:{line_number}"
    if line.startswith("#"):
        words = line[1:].split()
        if words[:1] == ["period_ns"]:
            try:
                period = float(words[1])
            except (IndexError, ValueError):
                fail(f"{where}: unparsed period line: {line}")
        continue
    fields = line.split("\t")
    if fields[0] == "kind" and len(fields) > 1:
        headers[fields[1]] = fields
        continue
    if fields[0] not in headers or len(fields) != len(headers[fields[0]]):
        fail(f"{where}: unparsed line: {line}")
    if fields[0] != "macro":
        continue
    row = dict(zip(headers["macro"], fields))
    missing = [column for column in MACRO_COLUMNS if column not in row]
    if missing:
        fail(f"{where}: the macro table has no column {', '.join(missing)}")
    try:
        ports.append({
            "name": f"{row['macro']}/{row['pin']}",
            "macro": row["macro"],
            "read": row["pin"] == arguments.read_pin,
            "offset": value_of(row["offset_ns"]),
            "captures": int(row["read_endpoints"]),
            "read_slack": value_of(row["read_slack_ns"]),
            "input_slack": value_of(row["input_slack_ns"]),
            "enable_slack": value_of(row["enable_slack_ns"]),
        })
    except ValueError as error:
        fail(f"{where}: unparsed value ({error}): {line}")

# --------------------------------------------------------------
# Session
# --------------------------------------------------------------

if period is None:
    fail(f"{arguments.report} gives no period")
if abs(period - arguments.period) > 1e-6:
    fail(f"{arguments.report} was timed at {period:.3f} ns, not at {arguments.period:.3f} ns")
if not ports:
    fail(f"{arguments.report} holds no macro")
macros = {port["macro"] for port in ports}
if len(macros) != arguments.macros:
    fail(f"{arguments.report} holds {len(macros)} macros where the level has {arguments.macros}")
read_ports = [port for port in ports if port["read"]]
if len(read_ports) != len(macros):
    fail(f"{arguments.report} holds {len(read_ports)} {arguments.read_pin} pins for {len(macros)} macros")

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------

# Every port must meet setup on its inputs and enables. A read port must
# also be clocked within the band ahead of its capture registers and meet
# its read-capture setup.
band = f"{arguments.least:.3f} to {arguments.most:.3f} ns"
faults = []
print(f"{'pin':48} {'offset_ns':>9} {'read_ns':>8} {'input_ns':>8} {'enable_ns':>9}  verdict")
for port in ports:
    problems = []
    for kind in ("input", "enable"):
        slack = port[f"{kind}_slack"]
        if slack is None:
            problems.append(f"no {kind} path timed")
        elif slack < 0:
            problems.append(f"{kind} slack {slack:.3f} ns")
    if port["read"]:
        offset = port["offset"]
        if port["captures"] == 0 or offset is None or port["read_slack"] is None:
            problems.append("no read capture found")
        else:
            if not arguments.least <= offset <= arguments.most:
                problems.append(f"offset {offset:.3f} ns outside {band}")
            if port["read_slack"] < 0:
                problems.append(f"read slack {port['read_slack']:.3f} ns")
    verdict = "fault: " + ", ".join(problems) if problems else "ok"
    print(f"{port['name']:48} {shown(port['offset']):>9} {shown(port['read_slack']):>8} "
          f"{shown(port['input_slack']):>8} {shown(port['enable_slack']):>9}  {verdict}")
    if problems:
        faults.append(f"{port['name']} {', '.join(problems)}")

if faults:
    fail(f"{len(faults)} of {len(ports)} ports at {period:.3f} ns: {'; '.join(faults)}")
offsets = [port["offset"] for port in read_ports]
print(f"PASS macro clock: {len(read_ports)} read ports of {len(macros)} macros at {period:.3f} ns clocked "
      f"{min(offsets):.3f} to {max(offsets):.3f} ns ahead of their captures (band {band}), "
      f"every port's setup met")
