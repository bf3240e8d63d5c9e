# ==============================================================
# spare_picture.py   layout picture with the spare clusters marked
# ==============================================================

import argparse
import csv

import klayout.db as db
import klayout.lay as lay

# The marks go on a layer that the kit leaves unused.
MARK_LAYER = 999

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--grow", type=float, default=8.0)
options = parser.parse_args()

view = lay.LayoutView()
view.load_layout(options.gds, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Cluster outlines from the spare map
clusters = {}
with open(options.spares) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        prefix = row["instance"].rsplit("_", 1)[0]
        x, y = float(row["x_um"]), float(row["y_um"])
        box = db.DBox(x, y, x + 4.0, y + 3.78)
        clusters[prefix] = clusters[prefix] + box if prefix in clusters else box
if not clusters:
    raise SystemExit(f"no spare cell in {options.spares}")

mark = layout.layer(MARK_LAYER, 0)
for box in clusters.values():
    top.shapes(mark).insert(box.enlarged(options.grow, options.grow))

# Only the marks, TopMetal2 and the cell outlines are drawn, so that the clusters
# stand out against the rows.
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == MARK_LAYER:
        layer.fill_color = 0xFF2020
        layer.frame_color = 0xFF2020
        layer.dither_pattern = 0
    else:
        layer.visible = layer.source_layer in (134, 189)
view.max_hier()
view.zoom_fit()
height = int(options.width * top.dbbox().height() / top.dbbox().width())
view.save_image(options.out, options.width, height)
print(f"{len(clusters)} clusters marked in {options.out}")
