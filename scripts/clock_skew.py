#!/usr/bin/env python3
# ==============================================================
# clock_skew.py   clock latency and skew across the hierarchy
# ==============================================================

import argparse
import collections
import csv
import statistics
import sys


def fail(message):
    print(f"FAIL clock skew: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--share", type=float, required=True, help="bound as a share of the period")
parser.add_argument("--least", type=float, required=True, help="bound in ns where that is larger")
parser.add_argument("tables", nargs="+", help="latency.tsv of each flat timing session")
arguments = parser.parse_args()

# --------------------------------------------------------------
# Register latencies
# --------------------------------------------------------------

groups = collections.defaultdict(list)
for path in arguments.tables:
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"{path} is missing or unreadable ({error})")
    if not rows:
        fail(f"{path} holds no register")
    try:
        for row in rows:
            key = (row["mode"], row["corner"], row["clock"], float(row["period_ns"]))
            groups[key].append((row["level"], row["boundary"] == "1", row["pin"], float(row["latency_ns"])))
    except (KeyError, ValueError) as error:
        fail(f"{path} is not a latency table ({error})")

# --------------------------------------------------------------
# Levels and boundary
# --------------------------------------------------------------

# The mean is taken over every register of the clock at both levels.
# Each register at a slice port, on either side, must lie within the
# bound of it.
faults = []
checked = 0
print(f"{'mode':6} {'corner':22} {'clock':11} {'period_ns':>9} {'level':9} {'regs':>6} {'min_ns':>7} {'mean_ns':>7} "
      f"{'max_ns':>7} {'skew_ns':>7} {'port_regs':>9} {'port_mean':>9}")
for (mode, corner, clock, period), registers in sorted(groups.items()):
    mean = statistics.mean(latency for _, _, _, latency in registers)
    bound = max(arguments.share * period, arguments.least)
    levels = collections.defaultdict(list)
    for level, boundary, pin, latency in registers:
        levels[level].append((boundary, pin, latency))
    for level, members in sorted(levels.items()):
        latencies = [latency for _, _, latency in members]
        at_ports = [latency for boundary, _, latency in members if boundary]
        port_mean = f"{statistics.mean(at_ports):9.3f}" if at_ports else f"{'-':>9}"
        print(f"{mode:6} {corner:22} {clock:11} {period:9.3f} {level:9} {len(members):6d} {min(latencies):7.3f} "
              f"{statistics.mean(latencies):7.3f} {max(latencies):7.3f} {max(latencies) - min(latencies):7.3f} "
              f"{len(at_ports):9d} {port_mean}")
    apart = [(abs(latency - mean), pin, latency) for _, boundary, pin, latency in registers if boundary]
    if not apart:
        continue
    checked += 1
    offset, pin, latency = max(apart)
    over = sum(gap > bound for gap, _, _ in apart)
    print(f"  boundary {mode} {corner} {clock} at {period:.3f} ns: mean {mean:.3f} ns, worst {pin} at {latency:.3f} ns "
          f"({offset:.3f} ns off, bound {bound:.3f} ns), {over} of {len(apart)} over")
    if over:
        faults.append(f"{mode} {corner} {clock} at {period:.3f} ns: {over} boundary registers beyond {bound:.3f} ns of the mean, "
                      f"worst {offset:.3f} ns at {pin}")

if not checked:
    fail("no register at a slice port was found")
if faults:
    fail("; ".join(faults))
print(f"PASS clock skew: boundary registers within the bound of the mean in {checked} modes, corners, clocks and periods")
