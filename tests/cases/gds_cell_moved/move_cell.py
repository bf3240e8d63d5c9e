#!/usr/bin/env python3
# ==============================================================
# move_cell.py   GDS copy with one standard cell moved
# ==============================================================

import re
import sys

import klayout.db as db

MOVE_UM = 4.8
NAME_PROPERTY = 1
LOGIC_CELL = re.compile(r"sg13g2_(?!fill|decap|antenna|tie)")

if len(sys.argv) != 3:
    raise SystemExit("usage: move_cell.py GDS MOVED_GDS")
source, target = sys.argv[1:]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The logic cell instance of the top with the first name
chosen = None
for instance in top.each_inst():
    name = instance.property(NAME_PROPERTY)
    if name is not None and LOGIC_CELL.match(instance.cell.name):
        if chosen is None or str(name) < chosen[0]:
            chosen = (str(name), instance)
if chosen is None:
    raise SystemExit(f"no named standard cell instance in {top.name} of {source}")
name, instance = chosen

before = instance.dcplx_trans.disp
instance.transform(db.Trans(db.Vector(round(MOVE_UM / layout.dbu), 0)))
after = instance.dcplx_trans.disp
layout.write(target)

print(f"moved {name} {instance.cell.name} in {top.name} from ({before.x:.3f}, {before.y:.3f}) "
      f"to ({after.x:.3f}, {after.y:.3f})")
