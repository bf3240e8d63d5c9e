#!/usr/bin/env python3
# ==============================================================
# integration_figures.py   measured figures of the integration datasheet
# ==============================================================

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys

LEVELS = ("nbldpc_slice", "nbldpc_top")
MODES = ("func", "shift")
CORNERS = ("aged_slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class BadInput(Exception):
    pass


def fail(message):
    print(f"FAIL integration figures: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise BadInput(f"{path} is missing or unreadable ({error.strerror})")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise BadInput(f"{path} is missing or unreadable ({error.strerror})")
    return digest.hexdigest()


def modified(path):
    try:
        return os.path.getmtime(path)
    except OSError as error:
        raise BadInput(f"{path} is missing ({error.strerror})")


def decimals(text):
    return len(text.split(".", 1)[1]) if "." in text else 0


# --------------------------------------------------------------
# Runs and sign-off reports
# --------------------------------------------------------------

def read_run(path, run, level):
    text = read_text(path)
    rows = [row for row in csv.DictReader(text.splitlines()) if row.get("run") == run]
    if len(rows) != 1:
        raise BadInput(f"{path} lists run {run} {len(rows)} times, not once")
    row = rows[0]
    if row.get("level") != level:
        raise BadInput(f"{path}: run {run} is a run of {row.get('level')}, not of {level}")
    if "sign-off PASS" not in (row.get("stage_reached") or ""):
        raise BadInput(f"{path}: run {run} is recorded as '{row.get('stage_reached')}', not as a sign-off PASS")
    for key in ("setup_wns_ns", "hold_wns_ns"):
        if not re.fullmatch(r"-?\d+(\.\d+)?", row.get(key) or ""):
            raise BadInput(f"{path}: run {run} has no {key}")
    return row


def read_report(path, level):
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise BadInput(f"{path} is not JSON ({error})")

    def need(container, key, where):
        if not isinstance(container, dict) or key not in container:
            raise BadInput(f"{path}: no {where}{key}")
        return container[key]

    if need(report, "name", "") != level:
        raise BadInput(f"{path} is the report of {report['name']}, not of {level}")
    if need(report, "verdict", "") != "PASS":
        raise BadInput(f"{path} ends {report['verdict']}, not PASS")
    figures = need(report, "figures", "")
    names = ["die_width_um", "die_height_um", "placed_cells", "setup_slack_ns", "hold_slack_ns"]
    names += [name for name in figures if name.startswith("wire_length_")]
    if not any(name.startswith("wire_length_") for name in names):
        raise BadInput(f"{path}: no figure wire_length_<layer>_um")
    clocks = ["clk_core"] + (["clk_framer"] if level == "nbldpc_top" else [])
    names += [f"clock_arrival_{clock}_{mode}_{corner}_ns" for clock in clocks for mode in MODES for corner in CORNERS]
    values = {}
    for name in names:
        value = need(figures, name, "figure ")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise BadInput(f"{path}: figure {name} is not a number ({value!r})")
        values[name] = float(value)
    return {"figures": values, "inputs": need(report, "inputs", "")}


# A report names no run, so it is matched by the slacks that the run
# table records for that run.
def match_run(row, report, run, path):
    for key, figure in (("setup_wns_ns", "setup_slack_ns"), ("hold_wns_ns", "hold_slack_ns")):
        written = row[key]
        measured = report["figures"][figure]
        if abs(float(written) - measured) > 0.5 * 10 ** -decimals(written) + 1e-9:
            raise BadInput(f"{path} gives {figure} {measured}, but run {run} is recorded with {written}, "
                           f"so the report is not that run's")


def match_input(report, relative, build, report_path):
    inputs = report["inputs"]
    if relative not in inputs:
        raise BadInput(f"{report_path}: no input {relative}")
    path = os.path.join(build, relative.split("/", 1)[1])
    if sha256(path) != inputs[relative]:
        raise BadInput(f"{path} differs from the file that {report_path} judged")
    return path


# --------------------------------------------------------------
# Routed layouts and the slice abstract
# --------------------------------------------------------------

PIN_START = re.compile(r"^- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)$")
PIN_SHAPE = re.compile(r"^\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"^\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
SUPPLY_WIRE = re.compile(r"(?:ROUTED|NEW) (\w+) \d+ \+ SHAPE (\w+) \( \S+ \S+ \) \(")


def read_def(path):
    layout = {"stack": [], "masters": collections.Counter(), "blocks": {}, "pins": [], "supply_layers": set()}
    section = None
    pin = None
    units = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if section == "COMPONENTS":
                if line == "END COMPONENTS":
                    section = None
                elif line.startswith("- "):
                    words = line.split()
                    layout["masters"][words[2]] += 1
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not words[2].startswith("sg13g2_"):
                        if not place:
                            raise BadInput(f"{path}:{number}: block {words[1]} is not placed")
                        layout["blocks"][words[1]] = (words[2], int(place[1]) / units, int(place[2]) / units, place[3])
                elif line:
                    raise BadInput(f"{path}:{number}: unparsed component line '{line}'")
            elif section == "PINS":
                start = PIN_START.match(line)
                shape = PIN_SHAPE.match(line)
                place = PIN_PLACE.match(line)
                if line == "END PINS":
                    section = None
                elif start:
                    pin = {"name": start[1], "net": start[2], "direction": start[3], "use": start[4], "shapes": []}
                    layout["pins"].append(pin)
                    pending = []
                elif line == "+ PORT" and pin:
                    pending = []
                elif shape and pin:
                    pending.append((shape[1], *(int(value) for value in shape.group(2, 3, 4, 5))))
                elif place and pin and pending:
                    if place[3] != "N":
                        raise BadInput(f"{path}:{number}: pin {pin['name']} has orientation {place[3]}, not N")
                    x, y = int(place[1]), int(place[2])
                    for layer, x0, y0, x1, y1 in pending:
                        pin["shapes"].append((layer, (x + x0) / units, (y + y0) / units,
                                              (x + x1) / units, (y + y1) / units))
                    pending = []
                else:
                    raise BadInput(f"{path}:{number}: unparsed pin line '{line}'")
            elif section == "SPECIALNETS":
                if line == "END SPECIALNETS":
                    section = None
                for layer, kind in SUPPLY_WIRE.findall(line):
                    if kind != "DRCFILL":
                        layout["supply_layers"].add(layer)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(corners) != 4 or units is None:
                    raise BadInput(f"{path}:{number}: unparsed die area '{line}'")
                layout["die"] = [value / units for value in corners]
            elif line.startswith("TRACKS"):
                layer = line.split()[-2]
                if layer not in layout["stack"]:
                    layout["stack"].append(layer)
            elif line.startswith(("COMPONENTS ", "PINS ", "SPECIALNETS ")):
                section = line.split()[0]
    if "die" not in layout:
        raise BadInput(f"{path}: no DIEAREA")
    if not layout["pins"] or not layout["masters"] or not layout["stack"] or not layout["supply_layers"]:
        raise BadInput(f"{path}: no pins, components, tracks or supply wires were read")
    return layout


def read_abstract(path, macro):
    text = read_text(path)
    size = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    if not size or not obstruction:
        raise BadInput(f"{path}: no SIZE or OBS of {macro}")
    width, height = float(size[1]), float(size[2])
    blocked = []
    for layer, rectangles in re.findall(r"LAYER (\w+) ;((?:\s*RECT[^;]*;)*)", obstruction[1]):
        for rectangle in re.findall(r"RECT\s+([\d.\s-]+);", rectangles):
            x0, y0, x1, y1 = (float(value) for value in rectangle.split())
            if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height and layer not in blocked:
                blocked.append(layer)
    if not blocked:
        raise BadInput(f"{path}: the abstract of {macro} blocks no layer over its whole outline")
    return {"width": width, "height": height, "blocked": blocked}


def pin_edge(shape, die):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    edges = [edge for edge, touch in (("north", y1 == top), ("south", y0 == bottom),
                                      ("west", x0 == left), ("east", x1 == right)) if touch]
    return edges


def bus_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------

def read_latencies(path, mode, corner):
    rows = collections.defaultdict(list)
    try:
        with open(path, newline="") as stream:
            for number, row in enumerate(csv.DictReader(stream, delimiter="\t"), 2):
                try:
                    if (row["mode"], row["corner"]) != (mode, corner):
                        raise BadInput(f"{path}:{number}: a row of {row['mode']} {row['corner']}")
                    rows[(row["clock"], row["level"])].append(float(row["latency_ns"]))
                except (KeyError, TypeError, ValueError):
                    raise BadInput(f"{path}:{number}: unparsed latency row")
    except OSError as error:
        raise BadInput(f"{path} is missing or unreadable ({error.strerror})")
    if not rows:
        raise BadInput(f"{path} holds no register")
    return rows


SKEW_LEVEL = re.compile(r"^(\w+)\s+(\w+)\s+(\w+)\s+(\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s+([\d.]+|-)$")
SKEW_BOUNDARY = re.compile(r"^boundary (\w+) (\w+) (\w+): mean ([\d.]+) ns, worst (\S+) at ([\d.]+) ns "
                           r"\(([\d.]+) ns off, bound ([\d.]+) ns\), (\d+) of (\d+) over$")


def read_skew(path):
    levels = {}
    boundaries = {}
    verdict = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        level = SKEW_LEVEL.match(line)
        boundary = SKEW_BOUNDARY.match(line)
        if line.startswith("mode ") and "port_mean" in line:
            continue
        elif level:
            mode, corner, clock, name = level.group(1, 2, 3, 4)
            levels[(mode, corner, clock, name)] = (int(level[10]), None if level[11] == "-" else float(level[11]))
        elif boundary:
            boundaries[boundary.group(1, 2, 3)] = {
                "mean": float(boundary[4]), "pin": boundary[5], "offset": float(boundary[7]),
                "bound": float(boundary[8]), "over": int(boundary[9]), "count": int(boundary[10])}
        elif line.startswith(("PASS clock skew", "FAIL clock skew")):
            verdict = line
        else:
            raise BadInput(f"{path}:{number}: unparsed line '{line}'")
    if verdict is None:
        raise BadInput(f"{path} has no verdict line")
    if not verdict.startswith("PASS"):
        raise BadInput(f"{path} ends '{verdict}'")
    return levels, boundaries


def run_ir_sum(budget, reports):
    command = [sys.executable, os.path.join(SCRIPTS, "ir_sum.py"), "--budget", budget,
               "--slice-report", reports["nbldpc_slice"], "--slice-limits", "signoff/nbldpc_slice.limits.toml",
               "--top-report", reports["nbldpc_top"], "--top-limits", "signoff/nbldpc_top.limits.toml"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BadInput(f"the IR sum check did not run ({error})")
    rails = {}
    verdict = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:2] == ["rail", "slice_pct"]:
            continue
        elif len(words) == 5 and re.fullmatch(r"\w+", words[0]):
            try:
                rails[words[0]] = [float(word) for word in words[1:]]
            except ValueError:
                raise BadInput(f"the IR sum check printed an unparsed line '{line}'")
        elif line.startswith(("PASS ir sum", "FAIL ir sum")):
            verdict = line
        else:
            raise BadInput(f"the IR sum check printed an unparsed line '{line}'")
    if result.returncode != 0 or verdict is None or not verdict.startswith("PASS") or not rails:
        raise BadInput(f"the IR sum check did not pass (exit {result.returncode}): {verdict or result.stderr.strip()}")
    return rails


def read_chain_lengths(path):
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.fullmatch(r"\+(chains|length\d+|invert\d+)=(\d+)", line.strip())
        if not match:
            raise BadInput(f"{path}:{number}: unparsed line '{line}'")
        values[match[1]] = int(match[2])
    if "chains" not in values:
        raise BadInput(f"{path}: no chain count")
    lengths = []
    inverted = []
    for chain in range(values["chains"]):
        if f"length{chain}" not in values or f"invert{chain}" not in values:
            raise BadInput(f"{path}: no length or polarity of chain {chain}")
        lengths.append(values[f"length{chain}"])
        if values[f"invert{chain}"]:
            inverted.append(chain)
    return lengths, inverted


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((\s*\..*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PASS_CELLS = (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X"), (re.compile(r"sg13g2_inv_\d+$"), "A", "Y")


def trace_chains(path, module, chain_count):
    text = read_text(path)
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise BadInput(f"{path}: no module {module}")
    cells = {}
    loads = collections.defaultdict(list)
    for cell, instance, connections in INSTANCE.findall(body[1]):
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                for index, bit in enumerate(reversed([bit.strip() for bit in net.strip("{}").split(",")])):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((instance, pin))

    def next_stop(net, chain):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == f"scan_out[{chain}]":
                found.append(("port", None, None))
            for instance, pin in loads.get(net, []):
                cell, pins = cells[instance]
                if pin == "SCD" and "Q" in pins:
                    found.append(("flop", instance, pin))
                elif re.fullmatch(r"sg13g2_dl[hl]r?q?_\d+", cell) and pin == "D":
                    found.append(("latch", instance, pin))
                elif re.fullmatch(r"scan_in\[\d+\]", pin) and not cell.startswith("sg13g2_"):
                    found.append(("block", instance, pin))
                for pattern, input_pin, output_pin in PASS_CELLS:
                    if pattern.match(cell) and pin == input_pin and output_pin in pins:
                        pending.append(pins[output_pin])
        if len(found) != 1:
            raise BadInput(f"{path}: chain {chain} splits or ends at {len(found)} places after net {net}")
        return found[0]

    chains = []
    for chain in range(chain_count):
        segments = []
        net = f"scan_in[{chain}]"
        for _ in range(100000):
            kind, instance, pin = next_stop(net, chain)
            if kind == "port":
                break
            cell, pins = cells[instance]
            if kind == "block":
                bit = pin[len("scan_in["):-1]
                segments.append(("block", instance, int(bit)))
                net = pins.get(f"scan_out[{bit}]")
            else:
                segments.append((kind, instance, None))
                net = pins.get("Q")
            if net is None:
                raise BadInput(f"{path}: chain {chain} is open after {instance}")
        else:
            raise BadInput(f"{path}: chain {chain} does not end")
        chains.append(segments)
    return chains


# --------------------------------------------------------------
# Text
# --------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def part(name, *blocks):
    return f".. part {name}\n\n" + "\n\n".join(blocks) + f"\n\n.. end {name}\n"


def um(value):
    return f"{value:,.2f}"


def layer_list(layers, stack):
    runs = []
    for layer in layers:
        if runs and stack.index(layer) == stack.index(runs[-1][-1]) + 1:
            runs[-1].append(layer)
        else:
            runs.append([layer])
    return ", ".join(f"{run[0]} to {run[-1]}" if len(run) > 2 else ", ".join(run) for run in runs) or "-"


def spread(values):
    return f"{min(values):.3f} / {statistics.mean(values):.3f} / {max(values):.3f}"


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--slice-run", required=True, help="run name of the slice's whole sign-off, as in runs/runs.csv")
parser.add_argument("--top-run", required=True, help="run name of the top's whole sign-off")
parser.add_argument("--ir-budget", required=True, help="summed IR-drop budget in percent, as the IR sum check takes it")
parser.add_argument("--build", default="build")
parser.add_argument("--runs", default="runs/runs.csv")
parser.add_argument("--spec", default="doc/spec.rst")
parser.add_argument("--out", default="doc/integration_figures.rst")
arguments = parser.parse_args()

build = arguments.build
runs = {"nbldpc_slice": arguments.slice_run, "nbldpc_top": arguments.top_run}
# The command is recorded without the build folder, which names a folder
# of the build machine.
recorded = []
skip = False
for word in sys.argv[1:]:
    if skip:
        skip = False
        continue
    if word == "--build":
        skip = True
        continue
    if word.startswith("--build="):
        continue
    recorded.append(word)
command = " ".join(["python3", "scripts/integration_figures.py"] + recorded)

try:
    # Runs and reports
    reports = {}
    report_paths = {}
    for level in LEVELS:
        row = read_run(arguments.runs, runs[level], level)
        report_paths[level] = os.path.join(build, "signoff", level, "report.json")
        reports[level] = read_report(report_paths[level], level)
        match_run(row, reports[level], runs[level], report_paths[level])
    slice_report, top_report = reports["nbldpc_slice"], reports["nbldpc_top"]
    slice_name, top_name = runs["nbldpc_slice"], runs["nbldpc_top"]

    # Plan's cell estimates
    plan = {}
    for line in read_text(arguments.spec).splitlines():
        match = re.match(r"^``(nbldpc_\w+)``\s+(\d+)\s+([\d,]+) (?:each|own)\s", line)
        if match:
            plan[match[1]] = (int(match[2]), int(match[3].replace(",", "")))
    if set(plan) != set(LEVELS):
        raise BadInput(f"{arguments.spec}: no planned cells of {', '.join(sorted(set(LEVELS) - set(plan)))}")

    # Layouts, each the one its run judged
    layouts = {}
    for level in LEVELS:
        path = match_input(reports[level], f"build/{level}/final.def", build, report_paths[level])
        layouts[level] = read_def(path)
        die = layouts[level]["die"]
        for figure, value in (("die_width_um", die[2] - die[0]), ("die_height_um", die[3] - die[1])):
            if abs(reports[level]["figures"][figure] - value) > 0.005:
                raise BadInput(f"{path}: {figure} {value} differs from {reports[level]['figures'][figure]} in its report")
    lef_path = match_input(top_report, "build/nbldpc_slice/views/nbldpc_slice.lef", build, report_paths["nbldpc_top"])
    abstract = read_abstract(lef_path, "nbldpc_slice")

    # A later whole run rewrites the parasitics that flat timing reads,
    # so tables older than either report belong to another run.
    latest_report = max(modified(path) for path in report_paths.values())
    latencies = {}
    flat_paths = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(build, "own_checks", "flat", f"{mode}_{corner}", "latency.tsv")
            if modified(path) < latest_report:
                raise BadInput(f"{path} is older than a report of runs {slice_name} and {top_name}")
            latencies[(mode, corner)] = read_latencies(path, mode, corner)
            flat_paths.append(path)

    skew_path = os.path.join(build, "own_checks", "clock_skew.rpt")
    if modified(skew_path) < max(modified(path) for path in flat_paths):
        raise BadInput(f"{skew_path} is older than the flat timing tables")
    skew_levels, boundaries = read_skew(skew_path)

    ir_rails = run_ir_sum(arguments.ir_budget, report_paths)

    # Scan chains of the final netlists
    final_netlists = {}
    for level in LEVELS:
        final_netlists[level] = os.path.join(build, "signoff", level, "layout", "final.v")
        copy = os.path.join(build, "own_checks", "final_netlists", f"{level}.v")
        if sha256(copy) != sha256(final_netlists[level]):
            raise BadInput(f"{copy} is not the final netlist of run {runs[level]}")
    chains_path = os.path.join(build, "checks", "top_scan", "chains.f")
    scan_log = os.path.join(build, "checks", "top_scan", "sim.log")
    if modified(chains_path) < modified(os.path.join(build, "own_checks", "final_netlists", "nbldpc_top.v")):
        raise BadInput(f"{chains_path} is older than the final netlists")
    if modified(scan_log) < modified(chains_path) or not re.search(r"^PASS scan shift", read_text(scan_log), re.M):
        raise BadInput(f"{scan_log} has no PASS line of a simulation with {chains_path}")
    lengths, inverted = read_chain_lengths(chains_path)
    chains = trace_chains(final_netlists["nbldpc_top"], "nbldpc_top", len(lengths))
except BadInput as error:
    fail(str(error))

top_layout = layouts["nbldpc_top"]
parts = []

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

rows = []
for level in LEVELS:
    left, bottom, right, top = layouts[level]["die"]
    rows.append([f"``{level}``", runs[level], um(right - left), um(top - bottom), f"{(right - left) * (top - bottom) / 1e6:.3f}"])
outline = table(["Level", "Run", "Width (um)", "Height (um)", "Area (mm2)"], rows)

slices = sorted((name, place) for name, place in top_layout["blocks"].items() if place[0] == "nbldpc_slice")
if len(slices) != plan["nbldpc_slice"][0]:
    fail(f"the top of run {top_name} holds {len(slices)} slices, the specification {plan['nbldpc_slice'][0]}")
channels = [slices[index + 1][1][1] - slices[index][1][1] - abstract["width"] for index in range(len(slices) - 1)]
placement = table(["Instance", "x (um)", "y (um)", "Orientation"],
                  [[f"``{name}``", um(place[1]), um(place[2]), place[3]] for name, place in slices])
parts.append(part(
    "outline",
    f"The outlines of the routed levels are given in the following table (runs {slice_name} and {top_name}).",
    outline,
    f"The slices stand at the origins in the following table (run {top_name}), with channels of "
    f"{' to '.join(dict.fromkeys([um(min(channels)), um(max(channels))]))} um between them.",
    placement))

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

for level in LEVELS:
    layout = layouts[level]
    edges = collections.defaultdict(list)
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"the layout of run {runs[level]} gives pin {pin['name']} {len(pin['shapes'])} shapes")
        touched = pin_edge(pin["shapes"][0], layout["die"])
        if len(touched) != 1:
            fail(f"pin {pin['name']} of run {runs[level]} lies on {len(touched)} edges")
        edges[touched[0]].append(pin)

    blocks = []
    for edge in ("north", "east", "south", "west"):
        pins = edges.get(edge)
        if not pins:
            continue
        upright = edge in ("east", "west")
        position = (lambda pin: (pin["shapes"][0][2] + pin["shapes"][0][4]) / 2) if upright else \
                   (lambda pin: (pin["shapes"][0][1] + pin["shapes"][0][3]) / 2)
        pins.sort(key=position, reverse=upright)
        groups = []
        for pin in pins:
            name, bit = bus_name(pin["name"])
            layer = pin["shapes"][0][0]
            if groups and groups[-1]["name"] == name and bit is not None and groups[-1]["layer"] == layer:
                groups[-1]["pins"].append((bit, position(pin)))
            else:
                groups.append({"name": name, "layer": layer, "direction": pin["direction"].lower(),
                               "pins": [(bit, position(pin))]})
        rows = []
        for order, group in enumerate(groups, 1):
            bits = group["pins"]
            label = f"``{group['name']}``" if bits[0][0] is None else \
                    f"``{group['name']}[{bits[0][0]}]`` to ``[{bits[-1][0]}]``" if len(bits) > 1 else \
                    f"``{group['name']}[{bits[0][0]}]``"
            pitch = um(abs(bits[-1][1] - bits[0][1]) / (len(bits) - 1)) if len(bits) > 1 else "-"
            rows.append([str(order), label, str(len(bits)), group["direction"], group["layer"],
                         um(bits[0][1]), um(bits[-1][1]), pitch])
        sizes = sorted({(round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3))
                        for pin in pins for shape in pin["shapes"]})
        size_text = " and ".join(f"{width:.2f} x {height:.2f} um" for width, height in sizes)
        axis = "y" if upright else "x"
        way = "north to south" if upright else "west to east"
        blocks.append(
            f"The {len(pins)} pins of the {edge} edge of ``{level}`` (run {runs[level]}) are listed {way} in the "
            f"following table, by bus, with the {axis} coordinate of the first and last pin. Each pin is a "
            f"{size_text} rectangle at the die edge.")
        blocks.append(table(["Order", "Port", "Bits", "Direction", "Layer", f"First {axis} (um)", f"Last {axis} (um)",
                             "Pitch (um)"], rows))
    parts.append(part(f"pins {level}", *blocks))

# --------------------------------------------------------------
# Supply pins and IR drop
# --------------------------------------------------------------

rows = []
for level in LEVELS:
    layout = layouts[level]
    left, bottom, right, top = layout["die"]
    for pin in layout["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if len(layers) != 1:
            fail(f"supply pin {pin['name']} of run {runs[level]} lies on {', '.join(layers)}")
        # Short stubs at the edges belong to the strap they end.
        longest = max(pin["shapes"], key=lambda shape: max(shape[3] - shape[1], shape[4] - shape[2]))
        upright = (longest[4] - longest[2]) > (longest[3] - longest[1])
        straps = {}
        reached = set()
        for shape in pin["shapes"]:
            _, x0, y0, x1, y1 = shape
            width = (x1 - x0) if upright else (y1 - y0)
            centre = round((x0 + x1) / 2 if upright else (y0 + y1) / 2, 3)
            extent = straps.setdefault((upright, centre), [width, x0, y0, x1, y1])
            extent[1:] = [min(extent[1], x0), min(extent[2], y0), max(extent[3], x1), max(extent[4], y1)]
            reached.update(pin_edge(shape, layout["die"]))
        widths = {round(value[0], 3) for value in straps.values()}
        if len(widths) != 1:
            fail(f"supply pin {pin['name']} of run {runs[level]} has straps of several widths")
        centres = sorted(key[1] for key in straps)
        gaps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        pitch = um(gaps.pop()) if len(gaps) == 1 else f"{um(min(gaps))} to {um(max(gaps))}"
        span = [value for value in straps.values()]
        if upright:
            extent = f"y {um(min(value[2] for value in span))} to {um(max(value[4] for value in span))}"
        else:
            extent = f"x {um(min(value[1] for value in span))} to {um(max(value[3] for value in span))}"
        rows.append([f"``{level}``", runs[level], pin["name"], layers[0], str(len(straps)),
                     "north-south" if upright else "east-west", um(widths.pop()), pitch, extent,
                     " and ".join(sorted(reached)) if reached else "none"])
supply = table(["Level", "Run", "Net", "Layer", "Straps", "Direction", "Width (um)", "Pitch (um)",
                "Extent (um)", "Edges reached"], rows)

ir_rows = [[rail, f"{values[0]:.3f}", f"{values[1]:.3f}", f"{values[2]:.3f}", f"{values[3]:.1f}"]
           for rail, values in sorted(ir_rails.items())]
parts.append(part(
    "supply",
    f"The supply pins of the routed levels are given in the following table (runs {slice_name} and {top_name}).",
    supply))
parts.append(part(
    "ir",
    f"The static IR drops of runs {slice_name} and {top_name}, and their sum from the project's IR sum check on "
    f"those runs, are given in the following table in percent of the supply.",
    table(["Rail", f"Slice ({slice_name})", f"Top ({top_name})", "Sum", "Budget"], ir_rows)))

# --------------------------------------------------------------
# Metal layers
# --------------------------------------------------------------

rows = []
for level in LEVELS:
    layout = layouts[level]
    stack = layout["stack"]
    figures = reports[level]["figures"]
    signal = [layer for layer in stack if figures.get(f"wire_length_{layer}_um", 0.0) > 0.0]
    unknown = [name for name in figures if name.startswith("wire_length_") and name != "wire_length_um"
               and name[len("wire_length_"):-len("_um")] not in stack]
    if unknown:
        fail(f"run {runs[level]} gives {unknown[0]}, a layer outside the stack of its layout")
    wiring = ", ".join(f"{layer} {figures[f'wire_length_{layer}_um'] / 1000:,.0f}" for layer in signal)
    supply_layers = [layer for layer in stack if layer in layout["supply_layers"]]
    pin_layers = [layer for layer in stack if any(shape[0] == layer for pin in layout["pins"] for shape in pin["shapes"])]
    used = signal + supply_layers + pin_layers
    blocked = abstract["blocked"] if level == "nbldpc_slice" else []
    highest = max(stack.index(layer) for layer in used + blocked)
    free = ", ".join(stack[highest + 1:]) or "none"
    rows.append([f"``{level}``", runs[level], wiring, layer_list(supply_layers, stack), layer_list(pin_layers, stack),
                 layer_list(blocked, stack), free])
parts.append(part(
    "layers",
    f"The layers of each level are given in the following table (runs {slice_name} and {top_name}). Signal wiring "
    f"is given in mm per layer, and the abstract's blockages are those of the slice LEF that run {top_name} "
    f"used, each over the whole outline.",
    table(["Level", "Run", "Signal wiring (mm)", "Supply grid", "Pins", "Blocked in abstract", "Free above"], rows)))

# --------------------------------------------------------------
# Clock insertion and boundary skew
# --------------------------------------------------------------

rows = []
for mode in MODES:
    groups = {}
    for corner in CORNERS:
        for (clock, level), values in latencies[(mode, corner)].items():
            groups.setdefault((clock, level), {})[corner] = values
    for (clock, level), by_corner in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1] != "top", item[0][1])):
        if set(by_corner) != set(CORNERS):
            fail(f"the flat timing of {mode} lacks {clock} at {level} in some corner")
        counts = {len(values) for values in by_corner.values()}
        sinks = "top's own" if level == "top" else f"``{level}``"
        rows.append([mode, f"``{clock}``", sinks, f"{counts.pop():,}"] + [spread(by_corner[corner]) for corner in CORNERS])
insertion = table(["Mode", "Top pin", "Sinks", "Count"] + [f"{corner} (ns)" for corner in CORNERS], rows)

alone = [[mode] + [f"{slice_report['figures'][f'clock_arrival_clk_core_{mode}_{corner}_ns']:.3f}" for corner in CORNERS]
         for mode in MODES]
top_alone = [[mode, f"``{clock}``"] + [f"{top_report['figures'][f'clock_arrival_{clock}_{mode}_{corner}_ns']:.3f}"
                                       for corner in CORNERS]
             for mode in MODES for clock in ("clk_core", "clk_framer")]
parts.append(part(
    "insertion",
    f"The insertion delay from each clock pin of ``nbldpc_top`` to its sinks (register and macro clock pins) is "
    f"given in the following table as minimum / mean / maximum, from the flat timing of run {top_name} with the "
    f"slices of run {slice_name}.",
    insertion,
    f"The mean arrival at the sinks of each level, measured from its own clock pin, is given in the following "
    f"table (runs {slice_name} and {top_name}, in ns). These are the arrivals that the port budgets count from.",
    table(["Mode", "Level", "Pin"] + [f"{corner} (ns)" for corner in CORNERS],
          [[row[0], "``nbldpc_slice``", "``clk_core``"] + row[1:] for row in alone]
          + [[row[0], "``nbldpc_top``"] + row[1:] for row in top_alone])))

rows = []
for mode in MODES:
    for corner in CORNERS:
        boundary = boundaries.get((mode, corner, "clk_core"))
        if boundary is None:
            fail(f"{skew_path} has no boundary line of {mode} {corner} clk_core")
        top_ports = skew_levels.get((mode, corner, "clk_core", "top"))
        slice_ports = [value[1] for key, value in skew_levels.items()
                       if key[:3] == (mode, corner, "clk_core") and key[3] != "top" and value[1] is not None]
        if top_ports is None or top_ports[1] is None or len(slice_ports) != len(slices):
            fail(f"{skew_path} lacks the port registers of some level in {mode} {corner}")
        rows.append([mode, corner, f"{boundary['mean']:.3f}", f"{top_ports[1]:.3f}",
                     f"{min(slice_ports):.3f} to {max(slice_ports):.3f}", f"{boundary['offset']:.3f}",
                     f"{boundary['bound']:.3f}", f"{boundary['over']} of {boundary['count']}"])
parts.append(part(
    "skew",
    f"The skew across the slice boundary is given in the following table, from the flat timing of run {top_name} "
    f"with the slices of run {slice_name}. The mean is taken over every ``clk_core`` sink of both levels, and the "
    f"worst offset is that of the register at a slice port, on either side, farthest from it.",
    table(["Mode", "Corner", "Mean (ns)", "Top port registers (ns)", "Slice port registers (ns)",
           "Worst offset (ns)", "Bound (ns)", "Over"], rows)))

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

entries = []
for chain, segments in enumerate(chains):
    flops = sum(kind == "flop" for kind, _, _ in segments)
    latches = [(index, instance) for index, (kind, instance, _) in enumerate(segments) if kind == "latch"]
    blocks = [(instance, bit) for kind, instance, bit in segments if kind == "block"]
    if len(blocks) > 1 or (blocks and flops):
        fail(f"top chain {chain} mixes top flops and slice chains, which the table cannot show")
    if blocks:
        instance, bit = blocks[0]
        entries.append({"chain": chain, "owner": instance, "bit": bit, "length": lengths[chain], "note": ""})
        continue
    if flops != lengths[chain]:
        fail(f"top chain {chain} holds {flops} flops in run {top_name}, {lengths[chain]} in {chains_path}")
    note = ""
    for index, instance in latches:
        before = sum(kind == "flop" for kind, _, _ in segments[:index])
        note = f"{before} flops, then ``{instance}``, then {flops - before} flops"
    entries.append({"chain": chain, "owner": "nbldpc_top", "bit": chain, "length": flops, "note": note})

rows = []
for entry in entries:
    last = rows[-1] if rows else None
    if last and not entry["note"] and not last["note"] and last["owner"] == entry["owner"] \
            and last["length"] == entry["length"] and entry["chain"] == last["chains"][-1] + 1 \
            and entry["bit"] == last["bits"][-1] + 1:
        last["chains"].append(entry["chain"])
        last["bits"].append(entry["bit"])
    else:
        rows.append({"owner": entry["owner"], "chains": [entry["chain"]], "bits": [entry["bit"]],
                     "length": entry["length"], "note": entry["note"]})


def span_text(values):
    return str(values[0]) if len(values) == 1 else f"{values[0]} to {values[-1]}"


scan_rows = [[span_text(row["chains"]), "top" if row["owner"] == "nbldpc_top" else f"``{row['owner']}``",
              span_text(row["bits"]), f"{row['length']:,}", row["note"] or "-"] for row in rows]
parts.append(part(
    "scan",
    f"The {len(chains)} chains of ``nbldpc_top`` are given in the following table, traced through the final netlist "
    f"of run {top_name}, with the lengths that the scan shift simulation of the final netlists of runs {slice_name} "
    f"and {top_name} shifted. The chain numbers are the bits of ``scan_in`` and ``scan_out`` at the top, and the "
    f"instance chain is the bit at the owner's own scan pins.",
    table(["Top chains", "Owner", "Instance chains", "Flops each", "Order within the chain"], scan_rows),
    "No chain inverts its data between its scan input and scan output." if not inverted else
    f"The data of chains {', '.join(str(chain) for chain in inverted)} arrive inverted at their scan outputs."))

# --------------------------------------------------------------
# Placed cells
# --------------------------------------------------------------

rows = []
placed = {}
for level in LEVELS:
    masters = layouts[level]["masters"]
    count = sum(number for master, number in masters.items()
                if master.startswith("sg13g2_") and not master.startswith("sg13g2_fill_"))
    if count != int(reports[level]["figures"]["placed_cells"]):
        fail(f"the layout of run {runs[level]} holds {count} placed cells, its report "
             f"{int(reports[level]['figures']['placed_cells'])}")
    placed[level] = count
instances, slice_plan = plan["nbldpc_slice"]
_, top_plan = plan["nbldpc_top"]
total = instances * placed["nbldpc_slice"] + placed["nbldpc_top"]
total_plan = instances * slice_plan + top_plan
rows = [["``nbldpc_slice``, each", slice_name, f"{placed['nbldpc_slice']:,}", f"{slice_plan:,}",
         f"{placed['nbldpc_slice'] / slice_plan:.2f}"],
        [f"``nbldpc_slice``, {instances} instances", slice_name, f"{instances * placed['nbldpc_slice']:,}",
         f"{instances * slice_plan:,}", f"{placed['nbldpc_slice'] / slice_plan:.2f}"],
        ["``nbldpc_top``, own cells", top_name, f"{placed['nbldpc_top']:,}", f"{top_plan:,}",
         f"{placed['nbldpc_top'] / top_plan:.2f}"],
        ["Whole decoder", f"{slice_name}, {top_name}", f"{total:,}", f"{total_plan:,}", f"{total / total_plan:.2f}"]]
parts.append(part(
    "cells",
    f"The placed cells of each level are counted in the routed layouts of runs {slice_name} and {top_name}, "
    f"without fill cells, SRAMs and slices, and are given in the following table against the plan's estimates.",
    table(["Level", "Run", "Placed cells", "Estimate", "Ratio"], rows)))

# --------------------------------------------------------------
# Output
# --------------------------------------------------------------

text = (f".. Generated by scripts/integration_figures.py with the command: {command}\n"
        f".. Do not edit. The parts below are included by integration.rst.\n\n" + "\n".join(parts))
folder = os.path.dirname(arguments.out) or "."
os.makedirs(folder, exist_ok=True)
with open(arguments.out + ".part", "w") as stream:
    stream.write(text)
os.replace(arguments.out + ".part", arguments.out)
print(f"PASS integration figures: {len(parts)} parts from runs {slice_name} and {top_name} in {arguments.out}")
