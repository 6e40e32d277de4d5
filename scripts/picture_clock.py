import os
import re
import sys
from collections import Counter

import numpy
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture  # noqa: E402

# KLayout passes the DEF as def, the picture as output and the name of the run as run.
SCALE = 0.6
PANEL = 520
CLOCK_PAD = "u_pad_clk/u_cell"
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|mux2|slgcp)")
TREE_INPUTS = ("A", "A0", "A1", "CLK")
TRUNK_CELL = "clock_trunk_"
TRUNK = (120, 0, 160)
AHEAD = (190, 20, 20)
GATED = (90, 140, 225)
SHIFT = (235, 140, 0)
SINK = (40, 150, 60)

layout = picture.Layout(globals()["def"], wires=True)
run = picture.run_name(globals().get("run", ""))
if CLOCK_PAD not in layout.components:
    picture.fail(f"no clock pad {CLOCK_PAD}")

net_of_output = {}
for net in layout.nets.values():
    driver = layout.driver(net)
    if driver is not None:
        net_of_output.setdefault(driver, []).append(net)
pad_nets = net_of_output.get(CLOCK_PAD, [])
if len(pad_nets) != 1:
    picture.fail(f"the clock pad drives {len(pad_nets)} nets, 1 expected")

# WALK
# Every net of the tree is marked by what lies between it and the pad: nothing but buffers, a
# clock gate, or a clock mux, which passes clk on to a serial domain in shift mode alone. The
# nets that the pad and the trunk's buffers drive are the trunk.
kind_of_net = {}
buffers, gates, muxes, sinks, sram_pins = [], [], [], [], []
queue = [(pad_nets[0], "ahead")]
while queue:
    net, kind = queue.pop()
    if net.name in kind_of_net:
        continue
    driver = layout.driver(net)
    trunk = kind == "ahead" and driver is not None and (driver == CLOCK_PAD or driver.startswith(TRUNK_CELL))
    kind_of_net[net.name] = "trunk" if trunk else kind
    for instance, pin in net.pins:
        if instance == "PIN" or layout.direction(instance, pin) == "OUTPUT":
            continue
        master = layout.components[instance][0]
        if TREE_CELL.match(master) and pin in TREE_INPUTS:
            if master.startswith("sg13g2_slgcp"):
                gates.append(instance)
                next_kind = "gated" if kind == "ahead" else kind
            elif master.startswith("sg13g2_mux2"):
                muxes.append(instance)
                next_kind = "shift"
            else:
                buffers.append((instance, "trunk" if instance.startswith(TRUNK_CELL) else kind))
                next_kind = kind
            for driven in net_of_output.get(instance, []):
                queue.append((driven, next_kind))
        elif pin == "A_CLK":
            sram_pins.append((instance, pin))
        else:
            sinks.append((instance, kind))

if not gates or len(sram_pins) != picture.SRAM_COUNT:
    picture.fail(f"the tree reaches {len(gates)} clock gates and {len(sram_pins)} SRAM clock pins")
kinds = Counter(kind_of_net.values())
sink_kinds = Counter(kind for _, kind in sinks)
print(f"nets {len(kind_of_net)} ({dict(kinds)}), buffers {len(buffers)}, gates {len(gates)}, muxes {len(muxes)}, "
      f"sinks {len(sinks)} ({dict(sink_kinds)}), SRAM pins {len(sram_pins)}")

# FAINT PLACEMENT
canvas = picture.Canvas(layout, SCALE, PANEL)
core = layout.core()
canvas.fill(*layout.die, (250, 250, 250))
canvas.fill(*core, (255, 255, 255))
for name in layout.standard_cells():
    canvas.fill(*layout.box(name), (226, 226, 226))

# WIRES
# Wires ahead of the gates are drawn three pixels wide, the trunk five and those of the shift
# branches two, far wider than to scale, so that they show through the many branches behind the
# gates. A database that is not routed yet shows each net as lines from its driver to its loads,
# along x and then y.
routed = any(layout.nets[name].wires for name in kind_of_net)


def centre_of(name):
    x0, y0, x1, y1 = layout.box(name)
    return (x0 + x1) / 2, (y0 + y1) / 2


def flylines(net):
    driver = layout.driver(net)
    if driver is None:
        return []
    x, y = centre_of(driver)
    lines = []
    for instance, pin in net.pins:
        if instance in ("PIN", driver):
            continue
        load_x, load_y = layout.pin_point(instance, pin) if pin == "A_CLK" else centre_of(instance)
        lines.append((x, y, load_x, y))
        lines.append((load_x, y, load_x, load_y))
    return lines


length = Counter()
for kind, colour, opacity, width in (("gated", GATED, 0.75, 1), ("shift", SHIFT, 0.95, 2), ("ahead", AHEAD, 1.0, 3),
                                     ("trunk", TRUNK, 1.0, 5)):
    names = [name for name, found in kind_of_net.items() if found == kind]
    if routed:
        rows = [numpy.frombuffer(layout.nets[name].wires, numpy.int32) for name in names if layout.nets[name].wires]
        segments = numpy.concatenate(rows).reshape(-1, 5)[:, 1:] / layout.units if rows else numpy.zeros((0, 4))
    else:
        lines = [line for name in names for line in flylines(layout.nets[name])]
        segments = numpy.array(lines, float) if lines else numpy.zeros((0, 4))
    length[kind] = numpy.abs(segments[:, 2] - segments[:, 0]).sum() + numpy.abs(segments[:, 3] - segments[:, 1]).sum()
    canvas.blend(numpy.minimum(canvas.coverage(segments, minimum_width=width), 1.0) * opacity, colour)
if length["ahead"] + length["trunk"] == 0:
    picture.fail("the nets ahead of the clock gates carry no wires")

image = canvas.image()
painter = picture.painter_for(image)
picture.outline(painter, canvas, layout.die, (0, 0, 0), 1.5)
picture.outline(painter, canvas, core, (90, 90, 90), 1.0, style="dash")
picture.draw_pads(painter, canvas)
picture.draw_srams(painter, canvas)


def centre(name):
    x0, y0, x1, y1 = layout.box(name)
    return pya.QPointF(canvas.column((x0 + x1) / 2), canvas.row((y0 + y1) / 2))


# SINKS, BUFFERS AND GATES
painter.setPen(pya.QPen(pya.Qt.NoPen))
painter.setBrush(pya.QBrush(pya.QColor(*SINK)))
for name, _ in sinks:
    point = centre(name)
    painter.drawRect(pya.QRectF(point.x - 1.5, point.y - 1.5, 3, 3))
painter.setBrush(pya.QBrush(pya.QColor(20, 20, 20)))
for name, kind in buffers:
    point = centre(name)
    size = {"trunk": 10.0, "ahead": 6.0}.get(kind, 3.0)
    painter.drawRect(pya.QRectF(point.x - size / 2, point.y - size / 2, size, size))

edge = pya.QPen(pya.QColor(0, 0, 0))
edge.setWidthF(1.0)
painter.setPen(edge)
painter.setBrush(pya.QBrush(pya.QColor(255, 0, 200)))
for name in gates:
    point = centre(name)
    painter.drawPolygon(pya.QPolygonF([pya.QPointF(point.x, point.y - 6), pya.QPointF(point.x + 6, point.y),
                                       pya.QPointF(point.x, point.y + 6), pya.QPointF(point.x - 6, point.y)]))
painter.setBrush(pya.QBrush(pya.QColor(*SHIFT)))
for name in muxes:
    point = centre(name)
    painter.drawPolygon(pya.QPolygonF([pya.QPointF(point.x, point.y - 8), pya.QPointF(point.x + 8, point.y + 6),
                                       pya.QPointF(point.x - 8, point.y + 6)]))

# SRAM CLOCK PINS
ring = pya.QPen(pya.QColor(*AHEAD))
ring.setWidthF(2.5)
painter.setPen(ring)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
for instance, pin in sram_pins:
    x, y = layout.pin_point(instance, pin)
    painter.drawEllipse(pya.QPointF(canvas.column(x), canvas.row(y)), 9, 9)

# CLOCK PAD
pad = centre(CLOCK_PAD)
ring = pya.QPen(pya.QColor(*AHEAD))
ring.setWidthF(3)
painter.setPen(ring)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawEllipse(pad, 34, 34)
picture.text(painter, pad.x + 40, pad.y + 12, "clk pad", size=18, bold=True, colour=AHEAD, halo=True)

# LEGEND
x = canvas.panel_x
y = canvas.margin + 10
picture.text(painter, x, y, "comber_afc: clk tree from its pad", size=22, bold=True)
picture.text(painter, x, y + 30, f"{run}, {layout.source()}", size=17)
y += 80
wiring = "wires" if routed else "lines"
rows = [
    ("line", TRUNK, f"trunk from the pad, {length['trunk'] / 1000:.1f} mm"),
    ("line", AHEAD, f"{wiring} from the trunk to the gates, {length['ahead'] / 1000:.1f} mm"),
    ("line", GATED, f"{wiring} behind the clock gates, {length['gated'] / 1000:.1f} mm"),
    ("line", SHIFT, f"{wiring} behind the clock muxes, {length['shift'] / 1000:.1f} mm"),
]
for marker, colour, words in rows:
    picture.legend_swatch(painter, x, y, colour, words, size=17, marker=marker)
    y += 32
trunk_buffers = sum(kind == "trunk" for _, kind in buffers)
ahead_buffers = sum(kind == "ahead" for _, kind in buffers)
picture.legend_swatch(painter, x, y, (20, 20, 20), f"trunk buffers, {trunk_buffers}", size=17, marker="square", square=10)
y += 32
picture.legend_swatch(painter, x, y, (20, 20, 20), f"other cells ahead of the gates, {ahead_buffers:,}", size=17,
                      marker="square", square=8)
y += 32
picture.legend_swatch(painter, x, y, (20, 20, 20), f"cells behind them, {len(buffers) - ahead_buffers - trunk_buffers:,}",
                      size=17, marker="square", square=5)
y += 32
painter.setPen(edge)
painter.setBrush(pya.QBrush(pya.QColor(255, 0, 200)))
painter.drawPolygon(pya.QPolygonF([pya.QPointF(x + 13, y - 8), pya.QPointF(x + 21, y),
                                   pya.QPointF(x + 13, y + 8), pya.QPointF(x + 5, y)]))
picture.text(painter, x + 36, y, f"clock gates (sg13g2_slgcp_1), {len(gates):,}", size=17)
y += 32
painter.setPen(edge)
painter.setBrush(pya.QBrush(pya.QColor(*SHIFT)))
painter.drawPolygon(pya.QPolygonF([pya.QPointF(x + 13, y - 8), pya.QPointF(x + 21, y + 6),
                                   pya.QPointF(x + 5, y + 6)]))
picture.text(painter, x + 36, y, f"clock muxes of the serial ports, {len(muxes)}", size=17)
y += 32
picture.legend_swatch(painter, x, y, SINK, f"flip-flops and latches, {len(sinks):,}", size=17,
                      marker="square", square=4)
y += 32
painter.setPen(ring)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawEllipse(pya.QPointF(x + 13, y), 9, 9)
picture.text(painter, x + 36, y, f"SRAM clock pins (A_CLK), {len(sram_pins)} of {picture.SRAM_COUNT}", size=17)
y += 50
notes = [
    f"{sink_kinds['ahead']:,} sinks hang on the tree ahead of any gate,",
    f"{sink_kinds['gated']:,} behind a gate and {sink_kinds['shift']:,} behind a clock",
    "mux, which passes clk to a serial port in",
    "shift mode only.",
    "Wires are drawn one to five pixels wide.",
]
if not routed:
    notes.append("Unrouted nets are drawn as lines")
    notes.append("from each driver to its loads.")
for line in notes:
    picture.text(painter, x, y, line, size=16)
    y += 24
painter.end()

picture.save(image, output)
print(f"wrote {output}: {canvas.width} x {canvas.height} px")
