#!/usr/bin/env python3
# ==============================================================
# gds_layers.py   layer-by-layer comparison of two GDS files
# ==============================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYER_MAP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
METAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
GDS_HEADER = bytes((0, 6, 0, 2))
NAME_PROPERTY = 1
LIST_HEADER = "layer\tgds\tclass\tstate\tshapes\n"
LISTED_CAUSES = 40
VERDICT_CAUSES = 3


def fail(text):
    print(f"FAIL gds layers: {text}")
    sys.exit(1)


def place(array, dbu):
    origin = array.cplx_trans.disp
    text = f"({origin.x * dbu:.3f}, {origin.y * dbu:.3f})"
    if array.size() > 1:
        text += f" as {array.na} x {array.nb} array" if array.is_regular_array() else f" with {array.size()} places"
    return text


# --------------------------------------------------------------
# Kit layer map
# --------------------------------------------------------------

def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")

    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)", source)
        if not name or not match:
            fail(f"unread entry in {path}: name '{name}', source '{source}'")
        key = (int(match.group(1)), int(match.group(2)))
        if names.get(key, name) != name:
            fail(f"{path} names {source} both {names[key]} and {name}")
        names[key] = name
    if not names:
        fail(f"no layer in {path}")
    return names


def layer_class(name):
    return "metal" if name.split(".")[0] in METAL_LAYERS else "base"


# --------------------------------------------------------------
# Flat counts over the hierarchy
# --------------------------------------------------------------

class Hierarchy:
    def __init__(self, layout):
        self.layout = layout
        self.layer_keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                           for index in layout.layer_indexes()}
        self.shape_counts = {}
        self.placement_counts = {}

    def shapes(self, cell_index):
        """Shapes per layer of one placement of the cell, its children included."""
        if cell_index in self.shape_counts:
            return self.shape_counts[cell_index]
        cell = self.layout.cell(cell_index)
        counts = collections.Counter()
        for index, key in self.layer_keys.items():
            size = cell.shapes(index).size()
            if size:
                counts[key] += size
        children = collections.Counter()
        for instance in cell.each_inst():
            children[instance.cell_index] += instance.size()
        for child, times in children.items():
            for key, count in self.shapes(child).items():
                counts[key] += count * times
        self.shape_counts[cell_index] = counts
        return counts

    def placements(self, cell_index):
        """Flat placements of the cell, counting each top cell once."""
        if cell_index in self.placement_counts:
            return self.placement_counts[cell_index]
        cell = self.layout.cell(cell_index)
        total = 1 if cell.is_top() else 0
        for parent in cell.each_parent_inst():
            total += self.placements(parent.parent_cell_index()) * parent.inst().size()
        self.placement_counts[cell_index] = total
        return total

    def instance_name(self, parent, array):
        box = array.bbox(self.layout)
        if box.empty():
            return None
        for instance in parent.each_overlapping_inst(box):
            if (instance.cell_index == array.cell_index and instance.cplx_trans == array.cplx_trans
                    and instance.size() == array.size()):
                name = instance.property(NAME_PROPERTY)
                return None if name is None else str(name)
        return None


# --------------------------------------------------------------
# Differences
# --------------------------------------------------------------

class Differences:
    def __init__(self, base, new):
        self.sides = {"base": Hierarchy(base), "new": Hierarchy(new)}
        self.dbu = base.dbu
        self.shape_counts = collections.Counter()
        self.causes = []
        self.cell = None
        self.layer = None
        self.shape_changes = collections.Counter()
        self.removed = []
        self.added = []

    def add_cause(self, text, counts):
        layers = set(counts)
        self.shape_counts.update(counts)
        self.causes.append((text, layers))

    # Cells held by one file only
    def cell_only(self, side, cell):
        hierarchy = self.sides[side]
        counts = hierarchy.shapes(cell.cell_index())
        verb = "removed" if side == "base" else "added"
        # A placed cell is counted through its instances, which differ as well.
        self.add_cause(f"cell {cell.name} {verb}",
                       counts if cell.is_top() else dict.fromkeys(counts, 0))

    # Shapes of a cell held by both files
    def begin_cell(self, cell_a, cell_b):
        self.finish_cell()
        self.cell = (cell_a, cell_b)

    def begin_layer(self, info):
        self.layer = (info.layer, info.datatype)

    def shape_only(self, side):
        self.shape_changes[(side, self.layer)] += 1

    def finish_cell(self):
        if self.cell is None:
            return
        counts = collections.Counter()
        for (side, key), count in self.shape_changes.items():
            cell = self.cell[0] if side == "base" else self.cell[1]
            counts[key] += count * self.sides[side].placements(cell.cell_index())
        if counts:
            total = sum(self.shape_changes.values())
            self.add_cause(f"{total} shapes changed in {self.cell[0].name}", counts)
        self.shape_changes.clear()
        self.cell = None

    # Instances of a cell held by both files
    def instance_only(self, side, array):
        (self.removed if side == "base" else self.added).append(array)

    def finish_instances(self):
        parents = {"base": self.cell[0], "new": self.cell[1]}
        found = {}
        for side, arrays in (("base", self.removed), ("new", self.added)):
            hierarchy = self.sides[side]
            for array in arrays:
                cell_name = hierarchy.layout.cell(array.cell_index).name
                name = hierarchy.instance_name(parents[side], array)
                counts = collections.Counter()
                for key, count in hierarchy.shapes(array.cell_index).items():
                    counts[key] = count * array.size() * hierarchy.placements(parents[side].cell_index())
                key = (cell_name, name) if name else (cell_name, len(found))
                found.setdefault(key, []).append((side, array, counts))

        parent_name = parents["base"].name
        for (cell_name, name), entries in found.items():
            label = f"{name} ({cell_name})" if isinstance(name, str) else f"{cell_name}"
            counts = collections.Counter()
            for _, _, entry_counts in entries:
                counts.update(entry_counts)
            sides = [side for side, _, _ in entries]
            places = [place(array, self.dbu) for _, array, _ in entries]
            if sides == ["base", "new"]:
                text = f"instance {label} in {parent_name} moved from {places[0]} to {places[1]}"
            elif sides == ["base"]:
                text = f"instance {label} in {parent_name} removed from {places[0]}"
            elif sides == ["new"]:
                text = f"instance {label} in {parent_name} added at {places[0]}"
            else:
                text = f"instances {label} in {parent_name} changed at {', '.join(places)}"
            self.add_cause(text, counts)
        self.removed.clear()
        self.added.clear()


def compare(base, new):
    differences = Differences(base, new)
    diff = db.LayoutDiff()
    diff.on_cell_in_a_only = lambda cell: differences.cell_only("base", cell)
    diff.on_cell_in_b_only = lambda cell: differences.cell_only("new", cell)
    diff.on_begin_cell = differences.begin_cell
    diff.on_begin_layer = lambda info, index_a, index_b: differences.begin_layer(info)
    diff.on_instance_in_a_only = lambda array, properties: differences.instance_only("base", array)
    diff.on_instance_in_b_only = lambda array, properties: differences.instance_only("new", array)
    diff.on_end_inst_differences = differences.finish_instances
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", lambda shape, properties: differences.shape_only("base"))
        setattr(diff, f"on_{kind}_in_b_only", lambda shape, properties: differences.shape_only("new"))

    # Properties carry instance and net names only, which reach no mask.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(base, new, flags)
    differences.finish_cell()
    return differences


# --------------------------------------------------------------
# Mask list and verdict
# --------------------------------------------------------------

# The reader takes many formats, so the GDS header record is checked first.
def read_gds(path):
    try:
        with open(path, "rb") as handle:
            header = handle.read(4)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if header != GDS_HEADER:
        fail(f"{path} is not a GDS stream")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.cells() == 0 or not layout.layer_indexes():
        fail(f"{path} holds no layout")
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--layer-map",
                        default=os.path.join(os.environ.get("PDK_ROOT") or "/opt/pdk", KIT_LAYER_MAP))
    options = parser.parse_args()

    # A run that stops early leaves a list with its header only.
    os.makedirs(os.path.dirname(options.list) or ".", exist_ok=True)
    with open(options.list, "w") as handle:
        handle.write(LIST_HEADER)

    names = read_layer_map(options.layer_map)
    start = time.monotonic()
    base = read_gds(options.base)
    new = read_gds(options.new)
    read_seconds = time.monotonic() - start
    if abs(base.dbu - new.dbu) > 1e-12:
        fail(f"database units differ, {base.dbu} um in the base and {new.dbu} um in the new layout")

    start = time.monotonic()
    differences = compare(base, new)
    compare_seconds = time.monotonic() - start
    print(f"read in {read_seconds:.1f} s, compared {base.cells()} and {new.cells()} cells in {compare_seconds:.1f} s")

    keys = sorted({(info.layer, info.datatype) for layout in (base, new) for info in layout.layer_infos()})
    touched = set().union(*(layers for _, layers in differences.causes)) if differences.causes else set()
    rows = []
    for key in keys:
        name = names.get(key, "unmapped")
        kind = layer_class(name) if key in names else "unmapped"
        state = "changed" if key in touched else "unchanged"
        rows.append((name, f"{key[0]}/{key[1]}", kind, state, differences.shape_counts[key]))

    with open(options.list, "w") as handle:
        handle.write(LIST_HEADER)
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")

    layer_names = {key: row[0] if row[2] != "unmapped" else row[1] for key, row in zip(keys, rows)}
    for text, layers in differences.causes[:LISTED_CAUSES]:
        print(f"{text}: {' '.join(sorted(layer_names[key] for key in layers))}")
    if len(differences.causes) > LISTED_CAUSES:
        print(f"... {len(differences.causes) - LISTED_CAUSES} more differences")

    unmapped = [row[1] for row in rows if row[2] == "unmapped"]
    base_changed = [row[0] for row in rows if row[2] == "base" and row[3] == "changed"]
    base_total = sum(1 for row in rows if row[2] == "base")
    metal_changed = [row[0] for row in rows if row[2] == "metal" and row[3] == "changed"]

    problems = []
    if unmapped:
        noun = "layer" if len(unmapped) == 1 else "layers"
        problems.append(f"{noun} {', '.join(unmapped)} missing from the layer map {options.layer_map}")
    if base_changed:
        base_keys = {key for key in keys if layer_names[key] in base_changed}
        causes = [text for text, layers in differences.causes if layers & base_keys]
        listed = ", ".join(causes[:VERDICT_CAUSES])
        if len(causes) > VERDICT_CAUSES:
            listed += f" and {len(causes) - VERDICT_CAUSES} more"
        problems.append(f"{len(base_changed)} of {base_total} base layers changed "
                        f"({', '.join(base_changed)}) by {listed}")
    if problems:
        fail("; ".join(problems))

    changed = ", ".join(metal_changed) + " changed" if metal_changed else "no layer changed"
    print(f"PASS gds layers: {changed}, all {base_total} base layers unchanged")


if __name__ == "__main__":
    main()
