#!/usr/bin/env python3
"""Break sign-off's per-instance power down by cell class and by unit."""

import argparse
import collections
import csv
import glob
import os
import re
import sys

# CELL CLASSES
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|mux2|dlygate)")
PAD = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
CLOCK_PINS = {"CLK", "A_CLK", "GATE_N"}
CLOCK_PADS = {"clk", "codec_bclk", "link_bclk", "host_bclk", "spi_sck"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    masters = {}
    nets = {}
    section = None
    pending = ""
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                pending = ""
                continue
            pending += line
            if ";" not in line:
                continue
            statement = pending
            pending = ""
            if section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if found:
                    masters[found.group(1).replace("\\", "")] = found.group(2)
            else:
                found = re.match(r"\s*-\s+(\S+)", statement)
                if not found:
                    continue
                head = statement.split("+")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[found.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return masters, nets


def unit_of(name):
    parts = name.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        # The unit gates sit beside their units, as u_lane0_gate for u_lane0
        return re.sub(r"_gate$", "", parts[1])
    if parts[0].startswith("u_pad_") or parts[0].startswith("IO_"):
        return "pads"
    return "top"


def output_pin(master, pin):
    if master.startswith("sg13g2_IOPad"):
        return pin == "p2c"
    return pin in {"X", "Y", "GCLK", "Q", "Q_N"}


def trace_tree(masters, nets):
    """Return {instance: owner} for every buffer, inverter or mux in a clock tree."""
    driver_of = {}
    loads_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            master = masters.get(inst, "")
            if output_pin(master, pin):
                driver_of[net] = inst
        loads_of[net] = [(inst, pin) for inst, pin in pins if not output_pin(masters.get(inst, ""), pin)]
    net_of_output = {}
    for net, inst in driver_of.items():
        net_of_output[inst] = net

    owner = {}
    queue = []
    for inst, master in masters.items():
        if master.startswith("sg13g2_IOPad") and any(inst.startswith(f"u_pad_{pad}/") for pad in CLOCK_PADS):
            if inst in net_of_output:
                queue.append((net_of_output[inst], "root"))
    for inst, master in masters.items():
        if CLOCK_GATE.match(master) and inst in net_of_output:
            queue.append((net_of_output[inst], "gate:" + inst))
    seen = set()
    while queue:
        net, label = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads_of.get(net, []):
            master = masters.get(inst, "")
            if TREE_CELL.match(master) and pin in {"A", "A0", "A1"} and inst in net_of_output:
                owner.setdefault(inst, label)
                queue.append((net_of_output[inst], owner[inst]))
    return owner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("layout", help="the final DEF of the same build")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files for cell areas")
    parser.add_argument("--csv", help="also write the unit table here")
    arguments = parser.parse_args()

    lef_files = arguments.lef
    if lef_files is None:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lef_files = glob.glob(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
        lef_files += glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*.lef"))
        lef_files += glob.glob(os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"))
        lef_files += glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef"))
    if not lef_files:
        sys.exit("error: no LEF files for the cell areas")
    sizes = read_sizes(lef_files)

    masters, nets = read_def(arguments.layout)
    if not masters or not nets:
        sys.exit("error: no components or nets in " + arguments.layout)
    tree = trace_tree(masters, nets)
    gate_units = {inst: unit_of(inst) for inst, master in masters.items() if CLOCK_GATE.match(master)}

    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    tree_roots = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    rows = 0
    with open(arguments.instances) as table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            sys.exit("error: unexpected header in " + arguments.instances)
        for row in reader:
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            try:
                internal, switching, leakage, power = (float(row[key]) for key in
                                                       ("internal_w", "switching_w", "leakage_w", "total_w"))
            except ValueError:
                sys.exit(f"error: unreadable line for {name}")
            rows += 1
            total += power
            if CLOCK_GATE.match(cell):
                kind = "clock gates"
            elif SEQUENTIAL.match(cell):
                kind = "flip-flops and latches"
            elif cell.startswith("RM_"):
                kind = "SRAM macros"
            elif PAD.match(cell):
                kind = "pads"
            elif PHYSICAL.match(cell):
                kind = "fill, taps, antennas"
            elif name in tree:
                kind = "clock tree buffers"
            else:
                kind = "logic"
            entry = classes[kind]
            entry[0] += 1
            entry[1] += sizes.get(cell, 0.0)
            entry[2] += internal
            entry[3] += switching
            entry[4] += leakage
            entry[5] += power
            if kind in ("flip-flops and latches", "clock gates", "SRAM macros"):
                units[unit_of(name)][kind][0] += 1
                units[unit_of(name)][kind][1] += power
            elif kind == "clock tree buffers":
                label = tree[name]
                unit = gate_units.get(label[5:], "top") if label.startswith("gate:") else "(root)"
                units[unit][kind][0] += 1
                units[unit][kind][1] += power
                tree_roots["behind a gate" if label.startswith("gate:") else "from a clock pad"][0] += 1
                tree_roots["behind a gate" if label.startswith("gate:") else "from a clock pad"][1] += power

    if rows == 0:
        sys.exit("error: no instances in " + arguments.instances)
    missing = sorted({masters[name] for name in masters if masters[name] not in sizes and not PHYSICAL.match(masters[name])})
    if missing:
        print("note: no LEF size for " + ", ".join(missing[:8]) + (" and more" if len(missing) > 8 else ""))

    print(f"total {total * 1e3:.3f} mW over {rows} instances")
    print()
    print(f"{'class':24s} {'cells':>7s} {'area um2':>11s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for kind in ("flip-flops and latches", "clock tree buffers", "clock gates", "logic", "SRAM macros", "pads",
                 "fill, taps, antennas"):
        count, area, internal, switching, leakage, power = classes[kind]
        print(f"{kind:24s} {count:7d} {area:11.0f} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.4f} "
              f"{power * 1e3:9.3f}")
    print()
    for label, (count, power) in sorted(tree_roots.items()):
        print(f"clock tree buffers {label}: {count} cells, {power * 1e3:.3f} mW")
    print()
    print(f"{'unit':16s} {'flops':>6s} {'flop mW':>8s} {'gates':>6s} {'gate mW':>8s} {'tree':>5s} {'tree mW':>8s} "
          f"{'uW/flop':>8s}")
    lines = []
    for unit in sorted(units, key=lambda key: -sum(value[1] for value in units[key].values())):
        flops = units[unit]["flip-flops and latches"]
        gates = units[unit]["clock gates"]
        buffers = units[unit]["clock tree buffers"]
        per_flop = flops[1] / flops[0] * 1e6 if flops[0] else 0.0
        print(f"{unit:16s} {flops[0]:6d} {flops[1] * 1e3:8.3f} {gates[0]:6d} {gates[1] * 1e3:8.3f} {buffers[0]:5d} "
              f"{buffers[1] * 1e3:8.3f} {per_flop:8.2f}")
        lines.append([unit, flops[0], flops[1] * 1e3, gates[0], gates[1] * 1e3, buffers[0], buffers[1] * 1e3])
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["unit", "flops", "flop_mw", "gates", "gate_mw", "tree_buffers", "tree_mw"])
            writer.writerows(lines)


if __name__ == "__main__":
    main()
