import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pad_list import BOND_SIZE, Die, fail  # noqa: E402

# KLayout passes the final DEF as the variable def, the final GDS as gds and the picture as
# output. QPainter needs the GUI application, so this runs under klayout -z, not -zz.
SEAL_RING = 70.0
CORE_MARGIN = 362.88
SCALE = 0.5
BORDER = 150
PAD_CELL = {"sg13g2_Corner": (180.0, 180.0)}
COLOURS = {"signal": (206, 222, 240), "core supply": (240, 206, 206), "I/O supply": (246, 226, 190)}

die = Die(globals()["def"], gds)
width = int(die.width * SCALE) + 2 * BORDER
height = int(die.height * SCALE) + 2 * BORDER


def point(x, y):
    return pya.QPointF(BORDER + x * SCALE, height - BORDER - y * SCALE)


def box(x0, y0, x1, y1):
    return pya.QRectF(point(x0, y1), point(x1, y0))


def kind(master):
    if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
        return "core supply"
    if master in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
        return "I/O supply"
    return "signal"


def text(painter, x, y, words, angle=0, align="left", size=12, bold=False):
    font = pya.QFont("DejaVu Sans", size)
    font.setBold(bold)
    painter.setFont(font)
    advance = pya.QFontMetrics(font).horizontalAdvance(words)
    shift = {"left": 0, "centre": -advance / 2, "right": -advance}[align]
    painter.save()
    painter.translate(x, y)
    painter.rotate(angle)
    painter.drawText(pya.QPointF(shift, size * 0.4), words)
    painter.restore()


image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
black = pya.QPen(pya.QColor(0, 0, 0))

# DIE AND SEAL RING
painter.setPen(pya.QPen(pya.Qt.NoPen))
painter.setBrush(pya.QBrush(pya.QColor(200, 200, 200)))
painter.drawRect(box(0, 0, die.width, die.height))
painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
painter.drawRect(box(SEAL_RING, SEAL_RING, die.width - SEAL_RING, die.height - SEAL_RING))
painter.setPen(black)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawRect(box(0, 0, die.width, die.height))

# CORE
dashed = pya.QPen(pya.QColor(90, 90, 90))
dashed.setStyle(pya.Qt.DashLine)
painter.setPen(dashed)
painter.drawRect(box(CORE_MARGIN, CORE_MARGIN, die.width - CORE_MARGIN, die.height - CORE_MARGIN))
painter.setPen(black)
centre = point(die.width / 2, die.height / 2)
text(painter, centre.x, centre.y - 30, "Comber-AFC, seen from above", align="centre", size=20, bold=True)
text(painter, centre.x, centre.y + 5,
     f"die {die.width:.2f} x {die.height:.2f} um with the {SEAL_RING:.0f} um seal ring", align="centre", size=14)
text(painter, centre.x, centre.y + 30,
     f"core {die.width - 2 * CORE_MARGIN:.2f} x {die.height - 2 * CORE_MARGIN:.2f} um (dashed)", align="centre", size=14)
text(painter, centre.x, centre.y + 55,
     f"bond pads {BOND_SIZE:.0f} x {BOND_SIZE:.0f} um, numbered counter-clockwise from pad 1", align="centre", size=14)

# LEGEND
for row, (name, colour) in enumerate(COLOURS.items()):
    painter.setBrush(pya.QBrush(pya.QColor(*colour)))
    painter.drawRect(pya.QRectF(centre.x - 80, centre.y + 90 + 25 * row, 30, 16))
    text(painter, centre.x - 40, centre.y + 98 + 25 * row, f"{name} pad", size=12)

# PAD CELLS
for master, x, y in die.pad_cells:
    if master in PAD_CELL:
        cell_width, cell_height = PAD_CELL[master]
    elif die.side(x + 40, y + 40) in ("south", "north"):
        cell_width, cell_height = 80.0, 180.0
    else:
        cell_width, cell_height = 180.0, 80.0
    colour = COLOURS[kind(master)] if master not in PAD_CELL else (230, 230, 230)
    painter.setBrush(pya.QBrush(pya.QColor(*colour)))
    painter.drawRect(box(x, y, x + cell_width, y + cell_height))

# BOND PADS
# Names stand inside the pad row, running towards the core, and numbers sit on the bond pads.
inward = {"south": (0, 1, -90, "left"), "north": (0, -1, -90, "right"),
          "west": (1, 0, 0, "left"), "east": (-1, 0, 0, "right")}
for pad in die.pads:
    half = BOND_SIZE / 2
    painter.setBrush(pya.QBrush(pya.QColor(60, 60, 60)))
    painter.drawRect(box(pad["x"] - half, pad["y"] - half, pad["x"] + half, pad["y"] + half))
    painter.setPen(pya.QPen(pya.QColor(255, 255, 255)))
    here = point(pad["x"], pad["y"])
    text(painter, here.x, here.y, str(pad["number"]), align="centre", size=11, bold=True)
    painter.setPen(black)
    dx, dy, angle, align = inward[pad["side"]]
    label = point(pad["x"] + dx * 65, pad["y"] + dy * 65)
    text(painter, label.x, label.y, pad["signal"], angle=angle, align=align, size=10)

# PAD 1
first = die.pads[0]
marker = point(first["x"], first["y"])
red = pya.QPen(pya.QColor(200, 0, 0))
red.setWidth(3)
painter.setPen(red)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawEllipse(marker, 32, 32)
text(painter, marker.x, marker.y + 75, "pad 1", align="centre", size=14, bold=True)
painter.setPen(black)

# PITCH
counts = {side: sum(pad["side"] == side for pad in die.pads) for side in die.pitches}
notes = {
    "south": (point(die.width / 2, 0).x, point(0, 0).y + 100, 0),
    "north": (point(die.width / 2, 0).x, point(0, die.height).y - 40, 0),
    "west": (point(0, 0).x - 40, point(0, die.height / 2).y, -90),
    "east": (point(die.width, 0).x + 40, point(0, die.height / 2).y, 90),
}
for side, (x, y, angle) in notes.items():
    words = f"{side}: {counts[side]} pads, smallest pitch {die.pitches[side]:.2f} um"
    text(painter, x, y, words, angle=angle, align="centre", size=15)

painter.end()
if not image.save(output, "PNG"):
    fail(f"cannot write {output}")
print(f"wrote {output}: {len(die.pads)} bond pads, {width} x {height} px")
