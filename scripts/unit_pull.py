import argparse
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture  # noqa: E402

FANOUT_LIMIT = 24
UNITS = (
    "u_codec_rx", "u_link_rx", "u_inbuf", "u_pem", "u_lane0", "u_lane1", "u_lane2", "u_step",
    "u_xform", "u_sub", "u_bf", "u_host_port", "u_seq", "u_regs", "u_spi", "u_reset_ctrl",
)
SRAM_WRAPPERS = ("u_coef_ram0", "u_coef_ram1", "u_coef_ram2", "u_spec_ram0", "u_spec_ram1",
                 "u_spec_ram2", "u_win_ram", "u_aux_ram")


def unit_of(name):
    parts = name.split("/")
    if len(parts) < 3 or parts[0] != "u_core":
        return None
    child = parts[1]
    if child.endswith("_gate") and child[:-5] in UNITS:
        return child[:-5]
    if child in UNITS or child in SRAM_WRAPPERS:
        return child
    return "other"


parser = argparse.ArgumentParser(description="centroids of the units and the nets that join two of them")
parser.add_argument("def_file")
parser.add_argument("--units", nargs="+", default=["u_host_port", "u_bf"])
arguments = parser.parse_args()

layout = picture.Layout(arguments.def_file)
cells = set(layout.standard_cells())
core = layout.core()
print(f"{layout.source()}: core x {core[0]:.2f} to {core[2]:.2f}, centre x {(core[0] + core[2]) / 2:.2f}, "
      f"y {(core[1] + core[3]) / 2:.2f}")

# UNITS OF THE CELLS
# Synthesis keeps the hierarchy in the names of registers and gates only. Any other cell takes the
# unit of most of its nearest named neighbours, along nets of low fanout. The cells are taken in
# name order, so that a tie between two units goes the same way in every run.
unit = {}
for name in cells:
    if name.startswith("clkbuf_"):
        unit[name] = "clock"
    elif unit_of(name):
        unit[name] = unit_of(name)
named = set(unit)

cell_nets = defaultdict(list)
net_cells = {}
for net in layout.nets.values():
    members = [instance for instance, _ in net.pins if instance in cells]
    if net.use == "CLOCK" or len(members) > FANOUT_LIMIT:
        continue
    net_cells[net.name] = members
    for member in members:
        cell_nets[member].append(net.name)
    driver = layout.driver(net)
    if driver in cells and driver not in unit and unit_of(net.name):
        unit[driver] = unit_of(net.name)

frontier = sorted(unit)
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        if unit[name] == "clock":
            continue
        for net in cell_nets[name]:
            for other in net_cells[net]:
                if other not in unit:
                    votes[other][unit[name]] += 1
    reached = {name: counter.most_common(1)[0][0] for name, counter in votes.items()}
    unit.update(reached)
    frontier = sorted(reached)


def centre(name):
    x0, y0, x1, y1 = layout.box(name)
    return (x0 + x1) / 2, (y0 + y1) / 2


# CENTROIDS
print(f"\n{'unit':14s} {'cells':>6s} {'x':>8s} {'y':>8s}   {'named':>6s} {'x':>8s} {'y':>8s}")
for key in UNITS + SRAM_WRAPPERS:
    members = [name for name in cells if unit.get(name) == key]
    own = [name for name in members if name in named]
    if not members:
        continue
    points = [centre(name) for name in members]
    own_points = [centre(name) for name in own] or [(float("nan"), float("nan"))]
    print(f"{key:14s} {len(members):6d} {sum(p[0] for p in points) / len(points):8.1f} "
          f"{sum(p[1] for p in points) / len(points):8.1f}   {len(own):6d} "
          f"{sum(p[0] for p in own_points) / len(own_points):8.1f} "
          f"{sum(p[1] for p in own_points) / len(own_points):8.1f}")


# NETS TO OTHER UNITS
# Each net of low fanout that joins the unit to anything outside it counts once for every other
# unit, SRAM or port on it. The mean x of those other ends shows which way the net pulls.
def other_end(instance, pin):
    if instance == "PIN":
        return "port " + pin
    if instance in layout.components and instance not in cells:
        master = layout.components[instance][0]
        if master in picture.SRAMS:
            return "SRAM " + instance.split("/")[1]
        return "pad " + instance
    return unit.get(instance, "unassigned")


def pin_place(instance, pin):
    if instance == "PIN":
        return None
    if instance in cells:
        return centre(instance)
    return layout.pin_point(instance, pin)


for key in arguments.units:
    if key not in unit.values():
        picture.fail(f"no cell of {key} found")
    joins = Counter()
    places = defaultdict(list)
    for net in layout.nets.values():
        if net.use == "CLOCK" or len(net.pins) > FANOUT_LIMIT + 1:
            continue
        inside = [pins for pins in net.pins if pins[0] in cells and unit.get(pins[0]) == key]
        if not inside:
            continue
        for instance, pin in net.pins:
            if instance in cells and unit.get(instance) == key:
                continue
            other = other_end(instance, pin)
            joins[other] += 1
            place = pin_place(instance, pin)
            if place:
                places[other].append(place)
    total = sum(joins.values())
    print(f"\n{key}: {total} net ends outside the unit")
    print(f"{'other end':32s} {'ends':>6s} {'mean x':>8s} {'mean y':>8s}")
    for other, count in joins.most_common(20):
        points = places[other]
        if points:
            mean_x = sum(p[0] for p in points) / len(points)
            mean_y = sum(p[1] for p in points) / len(points)
            print(f"{other:32s} {count:6d} {mean_x:8.1f} {mean_y:8.1f}")
        else:
            print(f"{other:32s} {count:6d}")
