#!/usr/bin/env python3
# ==============================================================
# area_breakdown.py   standard-cell area by kind and by unit
# ==============================================================

# Kinds follow the cell and the name that the layout steps give an
# instance (clkbuf*, hold*, rebuffer*, split*, load_slew*, fanout*,
# input*, output*, spare_*). Logic, repairs and hold cells count for the
# unit whose registers their outputs reach, the unit with most of those
# endpoints where a cone reaches several. Usage:
#     area_breakdown.py --lef CELLS.lef [--lef MACRO.lef] NETLIST.v|.def [--tsv OUT]

import argparse
import collections
import re
import sys


def fail(message):
    print(f"area_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(paths):
    size = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and pin is None:
                    size[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return size, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Instances {name: cell} and nets {net: [(inst, pin)]} of a DEF."""
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = unescape(words[1])
                    nets[current] = []
                if current is not None and "(" in line and "+" not in words[:1]:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if inst == "PIN":
                            nets[current].append(("PIN", unescape(pin)))
                        elif not re.fullmatch(r"[-\d*]+", inst):
                            nets[current].append((unescape(inst), unescape(pin)))
    return cells, nets


def read_verilog(path):
    """Instances and nets of a flat structural Verilog netlist."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+\S+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"{path}: no module")
    cells = {}
    nets = collections.defaultdict(list)
    statement = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
    for match in statement.finditer(body.group(1)):
        cell, inst, ports = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        inst = unescape(inst)
        cells[inst] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", ports, re.S):
            net = unescape(net.strip())
            if net:
                nets[net].append((inst, pin))
    return cells, dict(nets)


def kind_of(inst, cell, size):
    if cell not in size:
        fail(f"cell {cell} of {inst} is not in the LEF")
    if cell.startswith("RM_"):
        return "macro"
    if inst.startswith("spare_"):
        return "spare"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap")) or inst.startswith(("FILLER", "TAP", "PHY")):
        return "fill"
    if cell.startswith("sg13g2_antenna"):
        return "antenna"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if cell.startswith("sg13g2_sdfrbpq"):
        return "scan flop"
    if re.match(r"sg13g2_(dfrbp|dfrbpq|sdfbbp|dfbbp)", cell):
        return "flop"
    if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock gate"
    if inst.startswith(("clkbuf", "clkload", "clknet", "cts")):
        return "clock tree"
    if inst.startswith("hold"):
        return "hold"
    if inst.startswith(("rebuffer", "split")):
        return "setup repair"
    if inst.startswith(("load_slew", "max_cap", "max_length", "fanout", "wire")):
        return "electrical repair"
    if inst.startswith(("input", "output")):
        return "port buffer"
    return "logic"


def unit_of(inst):
    if "." in inst:
        return inst.split(".")[0]
    return "slice"


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by kind and by unit")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tsv")
    args = parser.parse_args()

    size, outputs = read_lef(args.lef)
    if args.netlist.endswith(".def"):
        cells, nets = read_def(args.netlist)
    else:
        cells, nets = read_verilog(args.netlist)
    kinds = {inst: kind_of(inst, cell, size) for inst, cell in cells.items()}
    if not any(kind not in ("macro", "fill") for kind in kinds.values()):
        fail(f"{args.netlist}: no standard cell")

    # driver and loads of each net
    drives = collections.defaultdict(list)   # inst -> nets it drives
    loads = collections.defaultdict(list)    # net -> load instances
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if inst not in cells:
                fail(f"net {net} names unknown instance {inst}")
            if pin in outputs[cells[inst]]:
                drives[inst].append(net)
            else:
                loads[net].append(inst)

    # endpoints: registers, gates, macros; logic-like cells pass through
    through = {"logic", "setup repair", "electrical repair", "hold", "port buffer", "clock tree", "tie"}
    memo = {}

    def endpoints(inst, stack):
        if inst in memo:
            return memo[inst]
        counts = collections.Counter()
        stack.add(inst)
        for net in drives[inst]:
            for load in loads[net]:
                if kinds[load] in through and kinds[load] != "tie":
                    if load in stack:
                        continue
                    counts.update(endpoints(load, stack))
                elif kinds[load] in ("scan flop", "flop", "clock gate", "macro", "spare"):
                    counts[unit_of(load)] += 1
        stack.discard(inst)
        memo[inst] = counts
        return counts

    sys.setrecursionlimit(100000)
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for inst, cell in cells.items():
        kind = kinds[inst]
        by_kind[kind][0] += 1
        by_kind[kind][1] += size[cell]
        if kind in ("scan flop", "flop", "clock gate"):
            unit = unit_of(inst)
        elif kind in ("logic", "setup repair", "electrical repair", "hold", "port buffer"):
            counts = endpoints(inst, set())
            unit = counts.most_common(1)[0][0] if counts else "(output ports)"
        else:
            continue
        by_unit[unit][kind] += size[cell]

    std = {k: v for k, v in by_kind.items() if k not in ("macro", "fill")}
    total = sum(v[1] for v in std.values())
    lines = [f"netlist\t{args.netlist}", "", "kind\tcells\tarea_um2\tshare"]
    for kind, (count, area) in sorted(std.items(), key=lambda kv: -kv[1][1]):
        lines.append(f"{kind}\t{count}\t{area:.1f}\t{100 * area / total:.1f}%")
    cells_total = sum(v[0] for v in std.values())
    lines.append(f"standard cells\t{cells_total}\t{total:.1f}\t100.0%")
    for kind in ("macro", "fill"):
        if kind in by_kind:
            lines.append(f"({kind})\t{by_kind[kind][0]}\t{by_kind[kind][1]:.1f}\t")

    # tie cells: pins driven each
    ties = [inst for inst in cells if kinds[inst] == "tie"]
    if ties:
        fanouts = collections.Counter(sum(len(loads[n]) for n in drives[t]) for t in ties)
        pins = sum(f * c for f, c in fanouts.items())
        lines += ["", "tie pins driven\tcells", *(f"{f}\t{c}" for f, c in sorted(fanouts.items())),
                  f"tied pins\t{pins}"]

    order = ["scan flop", "flop", "clock gate", "logic", "setup repair", "electrical repair", "hold", "port buffer"]
    lines += ["", "unit\t" + "\t".join(order) + "\ttotal"]
    for unit, areas in sorted(by_unit.items(), key=lambda kv: -sum(kv[1].values())):
        lines.append(unit + "\t" + "\t".join(f"{areas.get(k, 0.0):.0f}" for k in order)
                     + f"\t{sum(areas.values()):.0f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("# generated by scripts/area_breakdown.py\n" + text)


if __name__ == "__main__":
    main()
