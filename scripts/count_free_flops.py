#!/usr/bin/env python3
"""Count the flip-flops whose clock pin reaches a clock pad with no clock gate between."""

import argparse
import collections
import re
import sys

# Cells that a clock passes through, with the input pins that it can take
PASS_PINS = {
    "buf": ("A",),
    "inv": ("A",),
    "mux2": ("A0", "A1"),
}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "c2p", "A_DOUT"}
GATE_CELL = "sg13g2_slgcp_1"
INPUT_PAD = "sg13g2_IOPadIn"
FLOP_CELL = re.compile(r"^sg13g2_s?df")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


def read_netlist(path):
    """Cells of the flat top module as name -> (type, {pin: net})."""
    cells = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if current is not None:
                if line.strip() == ");":
                    cells[current[1]] = (current[0], current[2])
                    current = None
                    continue
                match = PIN.match(line)
                if not match:
                    raise NetlistError(f"{path}:{number}: line in an instance not read: {line.rstrip()}")
                current[2][match.group(1)] = net_name(match.group(2))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                current = (match.group(1), match.group(2).lstrip("\\"), {})
    if current is not None:
        raise NetlistError(f"{path}: instance {current[1]} not closed")
    if not cells:
        raise NetlistError(f"{path}: no cell instances")
    return cells


def cell_kind(cell_type):
    if cell_type == GATE_CELL:
        return "gate"
    if cell_type == INPUT_PAD:
        return "pad"
    match = re.match(r"^sg13g2_(buf|inv|mux2)_\d+$", cell_type)
    return match.group(1) if match else None


def trace(net, drivers, cells, seen):
    """Pads that net reaches backwards without a gate, and whether any branch met a gate."""
    pads = set()
    gated = False
    if net in seen:
        return pads, gated
    seen.add(net)
    if net not in drivers:
        raise NetlistError(f"clock net {net} has no driver")
    name, pin = drivers[net]
    cell_type, pins = cells[name]
    kind = cell_kind(cell_type)
    if kind == "gate":
        return pads, True
    if kind == "pad":
        pads.add(pins["pad"])
        return pads, gated
    if kind is None:
        raise NetlistError(f"clock net {net} is driven by {name} ({cell_type}), which is not a buffer, "
                           "inverter, clock mux, gate or pad")
    for input_pin in PASS_PINS[kind]:
        more, more_gated = trace(pins[input_pin], drivers, cells, seen)
        pads |= more
        gated = gated or more_gated
    return pads, gated


def unit_of(name):
    parts = name.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return parts[0] if len(parts) > 1 else "(top)"


def count(path):
    cells = read_netlist(path)
    drivers = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)

    table = collections.Counter()
    behind_gate = 0
    flops = 0
    for name, (cell_type, pins) in sorted(cells.items()):
        if not FLOP_CELL.match(cell_type):
            continue
        flops += 1
        if "CLK" not in pins:
            raise NetlistError(f"flip-flop {name} ({cell_type}) has no CLK pin")
        pads, _ = trace(pins["CLK"], drivers, cells, set())
        if not pads:
            behind_gate += 1
            continue
        table[(unit_of(name), " and ".join(sorted(pads)))] += 1
    return flops, behind_gate, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        flops, behind_gate, table = count(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{'unit':<20} {'clock pads reached':<28} {'flops':>6}")
    for (unit, pads), number in sorted(table.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"{unit:<20} {pads:<28} {number:>6}")
    by_pads = collections.Counter()
    for (unit, pads), number in table.items():
        by_pads[pads] += number
    for pads, number in sorted(by_pads.items()):
        print(f"total {pads}: {number}")
    print(f"flip-flops {flops}, behind a gate on every path {behind_gate}, free {sum(table.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
