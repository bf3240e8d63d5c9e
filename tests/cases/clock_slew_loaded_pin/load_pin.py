#!/usr/bin/env python3
# ==============================================================
# load_pin.py   parasitics with a heavy load on one clock pin
# ==============================================================

import re
import sys

source, target, pin, load_pf = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(source).read().split("\n")

# Names, and the unit of capacitance
names = {}
unit_pf = None
for line in lines:
    match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
    if match:
        names[match.group(1)] = match.group(2).replace("\\", "")
    match = re.match(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)\s*$", line)
    if match:
        unit_pf = float(match.group(1)) * (1.0 if match.group(2) == "PF" else 1e-3)
if unit_pf is None:
    sys.exit("no *C_UNIT line")


def name(token):
    return names.get(token, token.replace("\\", ""))


# The net whose connections hold the pin: INSTANCE/PIN or a port name
start = None
for index, line in enumerate(lines):
    if line.startswith("*D_NET "):
        start = index
    fields = line.split()
    if start is not None and len(fields) >= 2 and fields[0] in ("*I", "*P"):
        node = fields[1]
        owner, _, pin_name = node.rpartition(":")
        full = f"{name(owner)}/{pin_name}" if fields[0] == "*I" else name(node)
        if full == pin:
            break
else:
    sys.exit(f"no net connects {pin}")

# The first ground capacitance of that net takes the load.
header = lines[start].split()
for index in range(start, len(lines)):
    fields = lines[index].split()
    if fields and fields[0] == "*END":
        sys.exit(f"net {name(header[1])} has no ground capacitance")
    if len(fields) == 3 and fields[0].isdigit() and index > start:
        fields[2] = f"{float(fields[2]) + load_pf / unit_pf:.6g}"
        lines[index] = " ".join(fields)
        break
header[2] = f"{float(header[2]) + load_pf / unit_pf:.6g}"
lines[start] = " ".join(header)

open(target, "w").write("\n".join(lines))
print(f"loaded {pin} on net {name(header[1])} with {load_pf} pF")
