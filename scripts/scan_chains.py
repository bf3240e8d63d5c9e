#!/usr/bin/env python3
# ==============================================================
# scan_chains.py   scan chains traced through a netlist
# ==============================================================

import argparse
import re
import sys

# Cells that pass a chain's data on unchanged or inverted. A lockup
# latch between clock domains adds half a cycle and no flop.
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_dl[hl]r?q?_\d+$"), "D", "Q", False),
]

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BUS = re.compile(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", re.M)


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for name, _, body in MODULE.findall(text):
            modules[name] = body
    return modules


def bus_width(body, direction, name):
    for found_direction, msb, lsb, found_name in BUS.findall(body):
        if found_direction == direction and found_name == name:
            return abs(int(msb) - int(lsb)) + 1
    return 0


def read_pins(text):
    pins = {}
    for pin, net in PIN.findall(text):
        net = net.strip()
        if net.startswith("{"):
            bits = [bit.strip() for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit
        else:
            pins[pin] = net
    return pins


# --------------------------------------------------------------
# Chains of one module
# --------------------------------------------------------------

def trace_module(name, modules, traced):
    if name in traced:
        return traced[name]
    body = modules[name]
    chains = bus_width(body, "input", "scan_in")
    if chains != bus_width(body, "output", "scan_out") or chains == 0:
        fail(f"{name} has no matching scan_in and scan_out buses")

    # Loads of each net
    loads = {}
    cells = {}
    for cell, instance, pin_text in INSTANCE.findall(body):
        pins = read_pins(pin_text)
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((instance, pin))

    # Each step runs from a net through pass cells to the next scan
    # input, which is a flop's SCD, a block's scan_in bit or a port.
    def next_stop(start, start_invert, chain):
        found = []
        pending = [(start, start_invert)]
        seen = set()
        while pending:
            net, invert = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == f"scan_out[{chain}]":
                found.append(("port", None, invert))
            for instance, pin in loads.get(net, []):
                cell, pins = cells[instance]
                if pin == "SCD" and "Q" in pins:
                    found.append(("flop", instance, invert))
                    continue
                if cell in modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", (instance, pin), invert))
                    continue
                for pattern, input_pin, output_pin, inverting in PASS_CELLS:
                    if pattern.match(cell) and pin == input_pin and output_pin in pins:
                        pending.append((pins[output_pin], invert ^ inverting))
        if len(found) != 1:
            where = ", ".join(str(stop[1]) for stop in found) or "nothing"
            fail(f"{name} chain {chain}: net {start} reaches {where}")
        return found[0]

    results = []
    for chain in range(chains):
        length = 0
        invert = False
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            kind, where, invert = next_stop(net, invert, chain)
            if kind == "port":
                break
            if kind == "flop":
                if where in visited:
                    fail(f"{name} chain {chain}: loop at {where}")
                visited.add(where)
                length += 1
                net = cells[where][1]["Q"]
                continue

            # A hardened block adds its own chain and its polarity.
            instance, pin = where
            cell, pins = cells[instance]
            inner = trace_module(cell, modules, traced)
            bit = int(pin[len("scan_in["):-1])
            inner_length, inner_invert = inner[bit]
            length += inner_length
            invert ^= inner_invert
            net = pins.get(f"scan_out[{bit}]")
            if net is None:
                fail(f"{name} chain {chain}: {instance} scan_out[{bit}] is open")
        results.append((length, invert))
    traced[name] = results
    return results


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--plusargs", required=True)
parser.add_argument("netlists", nargs="+")
options = parser.parse_args()

modules = read_modules(options.netlists)
if options.top not in modules:
    fail(f"module {options.top} not found")
chains = trace_module(options.top, modules, {})

with open(options.plusargs, "w") as out:
    out.write(f"+chains={len(chains)}\n")
    for chain, (length, invert) in enumerate(chains):
        out.write(f"+length{chain}={length}\n+invert{chain}={int(invert)}\n")
        print(f"chain {chain}: {length} flops{' inverted' if invert else ''}")
print(f"traced {len(chains)} chains of {options.top}")
