import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture  # noqa: E402
import pya  # noqa: E402

# KLayout passes the DEF as def, the picture as output and the name of the run as run.
SCALE = 0.6
PANEL = 560
FANOUT_LIMIT = 24
LABEL_BIN = 150.0
LABEL_LEAST = 800

UNITS = [
    ("u_codec_rx", "codec port", (214, 39, 40)),
    ("u_link_rx", "link port", (255, 152, 150)),
    ("u_inbuf", "input buffers", (140, 86, 75)),
    ("u_pem", "prediction error", (148, 103, 189)),
    ("u_lane0", "MAC lane 0", (31, 119, 180)),
    ("u_lane1", "MAC lane 1", (82, 170, 235)),
    ("u_lane2", "MAC lane 2", (23, 70, 130)),
    ("u_step", "step unit", (23, 190, 207)),
    ("u_xform", "transform buffer", (44, 160, 44)),
    ("u_sub", "subtractor", (188, 189, 34)),
    ("u_bf", "beamformer", (255, 127, 14)),
    ("u_host_port", "host port", (227, 119, 194)),
    ("u_seq", "sequencer", (255, 215, 0)),
    ("u_regs", "registers", (120, 60, 20)),
    ("u_spi", "SPI target", (0, 0, 0)),
    ("sram", "SRAM wrappers (read registers, gates)", (152, 223, 138)),
    ("other", "reset control, clock muxes, scan lockups", (197, 176, 213)),
    ("clock", "clock tree buffers", (110, 110, 110)),
]
COLOURS = {key: colour for key, _, colour in UNITS}
UNASSIGNED = (220, 220, 220)
SRAM_WRAPPER = re.compile(r"^u_(coef|spec)_ram\d$|^u_(win|aux)_ram$")
UNIT_GATE = re.compile(r"^(u_\w+)_gate$")


def unit_of(name):
    """The unit of a cell or net whose name keeps its hierarchy, or None."""
    parts = name.split("/")
    if len(parts) < 2 or parts[0] != "u_core":
        return None
    child = parts[1]
    if SRAM_WRAPPER.match(child):
        return "sram"
    gate = UNIT_GATE.match(child)
    if gate and gate.group(1) in COLOURS:
        return gate.group(1)
    if child in COLOURS and len(parts) > 2:
        return child
    return "other"


layout = picture.Layout(globals()["def"])
run = picture.run_name(globals().get("run", ""))
cells = list(layout.standard_cells())

# NAMED CELLS AND NETS
# Synthesis keeps the hierarchy in the names of registers, gates and RTL nets only. The tree's
# buffers are named by the tree builder.
unit = {}
for name in cells:
    if name.startswith("clkbuf_"):
        unit[name] = "clock"
    elif name.startswith("scan_lockup_"):
        unit[name] = "other"
    elif unit_of(name):
        unit[name] = unit_of(name)
named = len(unit)

cell_set = set(cells)
cell_nets = defaultdict(list)
net_cells = {}
for net in layout.nets.values():
    members = [instance for instance, _ in net.pins if instance in cell_set]
    if net.use == "CLOCK" or len(members) > FANOUT_LIMIT:
        continue
    net_cells[net.name] = members
    for member in members:
        cell_nets[member].append(net.name)
    driver = layout.driver(net)
    if driver in cell_set and driver not in unit and unit_of(net.name):
        unit[driver] = unit_of(net.name)

# NEAREST NAMED NEIGHBOUR
# A cell without a hierarchical name takes the unit that most of its nearest named neighbours in
# the netlist belong to. Nets of high fanout (resets, scan enable) would join every unit, so they
# are not followed.
frontier = list(unit)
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
    frontier = list(reached)

counts = Counter(unit.get(name, "unassigned") for name in cells)
print(f"cells: {len(cells)}, named {named}, by netlist {len(unit) - named}, unassigned {counts['unassigned']}")
for key, _, _ in UNITS:
    print(f"{key:12s} {counts[key]:6d}")

# CELLS
canvas = picture.Canvas(layout, SCALE, PANEL)
core = layout.core()
canvas.fill(*layout.die, (250, 250, 250))
canvas.fill(*core, (255, 255, 255))
for name in sorted(cells, key=lambda name: unit.get(name) == "clock"):
    canvas.fill(*layout.box(name), COLOURS.get(unit.get(name), UNASSIGNED))

image = canvas.image()
painter = picture.painter_for(image)
picture.outline(painter, canvas, layout.die, (0, 0, 0), 1.5)
picture.outline(painter, canvas, core, (90, 90, 90), 1.0, style="dash")
picture.draw_pads(painter, canvas)
picture.draw_srams(painter, canvas, fill=(235, 235, 235))

# UNIT NAMES
# Each large unit is named where most of its cells lie, in the densest square of LABEL_BIN.
for key, _, colour in UNITS:
    if not key.startswith("u_") or counts[key] < LABEL_LEAST:
        continue
    bins = Counter()
    for name in cells:
        if unit.get(name) == key:
            x0, y0, x1, y1 = layout.box(name)
            bins[(int(x0 // LABEL_BIN), int(y0 // LABEL_BIN))] += 1
    (column, row), _ = bins.most_common(1)[0]
    x = canvas.column((column + 0.5) * LABEL_BIN)
    y = canvas.row((row + 0.5) * LABEL_BIN)
    advance = picture.text(painter, x + 10, y, key, size=17, bold=True, align="centre", halo=True)
    painter.setPen(pya.QPen(pya.QColor(40, 40, 40)))
    painter.setBrush(pya.QBrush(pya.QColor(*colour)))
    painter.drawRect(pya.QRectF(x - advance / 2 - 14, y - 7, 14, 14))

# LEGEND
x = canvas.panel_x
y = canvas.margin + 10
picture.text(painter, x, y, "comber_afc: placement by unit", size=22, bold=True)
picture.text(painter, x, y + 30, f"{run}, {layout.source()}", size=17)
y += 80
for key, label, colour in UNITS:
    words = f"{key} ({label}), {counts[key]:,}" if key.startswith("u_") else f"{label}, {counts[key]:,}"
    picture.legend_swatch(painter, x, y, colour, words, size=17)
    y += 31
if counts["unassigned"]:
    picture.legend_swatch(painter, x, y, UNASSIGNED, f"not reached, {counts['unassigned']:,}", size=17)
    y += 31
y += 20
notes = [
    f"{len(cells):,} standard cells, without fill and decap.",
    f"{named:,} are coloured by their own name and",
    f"{len(unit) - named:,} by the nearest named cells in the",
    "netlist, so the edges of a unit are approximate.",
    "Each large unit is named where it is densest.",
]
for line in notes:
    picture.text(painter, x, y, line, size=16)
    y += 24
painter.end()

picture.save(image, output)
print(f"wrote {output}: {canvas.width} x {canvas.height} px")
