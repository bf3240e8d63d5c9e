# ==============================================================
# handoff_check_gds.py   hand-off GDS read back against the block
# ==============================================================

import sys

import klayout.db as kdb


def read_block(path):
    block = {"ports": {}, "supplies": {}}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "design":
                block["design"] = words[1]
            elif words[0] == "size":
                block["size"] = (float(words[1]), float(words[2]))
            elif words[0] in ("port", "supply"):
                group = "ports" if words[0] == "port" else "supplies"
                block[group][words[1]] = words[2]
            else:
                raise SystemExit(f"FAIL {path}: unread line '{line.strip()}'")
    return block


def main(gds_path, block_path):
    block = read_block(block_path)
    design = block["design"]
    failures = 0

    def verdict(passed, text):
        nonlocal failures
        print(("PASS " if passed else "FAIL ") + text)
        failures += not passed

    layout = kdb.Layout()
    layout.read(gds_path)

    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [design], f"{gds_path.split('/')[-1]}: top cells {tops}, {design} expected")

    # The outline is the die, to the database unit.
    if layout.has_cell(design):
        top = layout.cell(design)
        box = top.dbbox()
        width, height = block["size"]
        verdict(abs(box.left) < 0.001 and abs(box.bottom) < 0.001
                and abs(box.width() - width) < 0.001 and abs(box.height() - height) < 0.001,
                f"outline {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
                f"die {width:.3f} x {height:.3f} um")

        # A cell or macro whose GDS was missing at the merge is left empty.
        empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                        if layout.cell(index).is_empty()})
        verdict(not empty, f"placed cells and macros with layout, empty: {empty[:10]}")

    if failures:
        print(f"FAIL layout {design}: {failures} items failed")
        return 1
    print(f"PASS layout {design}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: handoff_check_gds.py GDS BLOCK")
    sys.exit(main(sys.argv[1], sys.argv[2]))
