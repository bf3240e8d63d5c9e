#!/usr/bin/env python3
# ==============================================================
# move_feed.py   one east feed moved 29.8 um into the die
# ==============================================================

import sys
import tomllib

source, target = sys.argv[1:3]
with open(source, "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]

# The east-most VDD feed goes where release 2.0's die edge stood.
points = sources["VDD"]
east = max(range(len(points)), key=lambda index: points[index][1])
points[east][1] = round(points[east][1] - 29.8, 2)
print(f"moved VDD feed to ({points[east][1]:.2f}, {points[east][2]:.2f})")

with open(target, "w") as stream:
    stream.write("[power]\n")
    for net, feeds in sources.items():
        stream.write(f"sources.{net} = [\n")
        stream.writelines(f'    ["{layer}", {x:.2f}, {y:.2f}],\n' for layer, x, y in feeds)
        stream.write("]\n")
