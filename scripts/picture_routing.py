import os
import sys

import numpy
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture  # noqa: E402

# KLayout passes the DEF as def, the picture as output and the name of the run as run. With
# scale given, the picture is drawn at that many pixels a micron without names or legend.
LAYER_COLOURS = {
    "Metal1": (60, 60, 230),
    "Metal2": (220, 30, 30),
    "Metal3": (20, 160, 60),
    "Metal4": (230, 150, 0),
    "Metal5": (150, 40, 190),
}
INSET_SIZE = 50.0
INSET_SCALE = 8.4
WIRE_WIDTH = 0.2  # least width of Metal2 to Metal5
TRACK_PITCH = 0.48
small = "scale" in globals()
SCALE = float(globals()["scale"]) if small else 0.6
PANEL = 0 if small else 470

layout = picture.Layout(globals()["def"], wires=True)
run = picture.run_name(globals().get("run", ""))
rows = [numpy.frombuffer(net.wires, numpy.int32) for net in layout.nets.values() if net.wires]
if not rows:
    picture.fail("the DEF holds no routed signal wires")
wires = numpy.concatenate(rows).reshape(-1, 5)
segments = wires[:, 1:] / layout.units

# WIRES
# A layer covers the ones below it by the share of a pixel's tracks that it fills, up to 0.8 when
# it fills five in eight, so that the lower layers still show through a dense upper one.
canvas = picture.Canvas(layout, SCALE, PANEL, margin=10 if small else 40)
core = layout.core()
canvas.fill(*layout.die, (250, 250, 250))
canvas.fill(*core, (255, 255, 255))
tracks_per_pixel = 1.0 / (SCALE * TRACK_PITCH)
length = {}
for index, layer in enumerate(picture.SIGNAL_LAYERS):
    own = segments[wires[:, 0] == index]
    length[layer] = (numpy.abs(own[:, 2] - own[:, 0]) + numpy.abs(own[:, 3] - own[:, 1])).sum() / 1000
    share = canvas.coverage(own) / tracks_per_pixel
    canvas.blend(numpy.minimum(1.0, 1.6 * share) * 0.8, LAYER_COLOURS[layer])
print("wire length (mm): " + ", ".join(f"{layer} {length[layer]:.0f}" for layer in picture.SIGNAL_LAYERS))

image = canvas.image()
painter = picture.painter_for(image)
picture.outline(painter, canvas, layout.die, (0, 0, 0), 1.0)
picture.draw_pads(painter, canvas, names=not small)
picture.draw_srams(painter, canvas, names=not small)

# INSET
# A square at the centre of the core, large enough that single wires show at their width.
if not small:
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    window = (centre_x - INSET_SIZE / 2, centre_y - INSET_SIZE / 2,
              centre_x + INSET_SIZE / 2, centre_y + INSET_SIZE / 2)
    inset = picture.Canvas(layout, INSET_SCALE, margin=0, area=window)
    widened = segments.copy()
    widened[:, 0:2] = numpy.minimum(segments[:, 0:2], segments[:, 2:4]) - WIRE_WIDTH / 2
    widened[:, 2:4] = numpy.maximum(segments[:, 0:2], segments[:, 2:4]) + WIRE_WIDTH / 2
    for index, layer in enumerate(picture.SIGNAL_LAYERS):
        own = widened[wires[:, 0] == index]
        inset.blend(numpy.minimum(inset.coverage(own), 1.0) * 0.85, LAYER_COLOURS[layer])
    picture.outline(painter, canvas, window, (0, 0, 0), 2.0)
    corner = (canvas.column(window[2]) + 6, canvas.row(window[3]) - 4)
    picture.text(painter, corner[0], corner[1], "inset", size=15, bold=True, halo=True)

# LEGEND
if not small:
    x = canvas.panel_x
    y = canvas.margin + 10
    picture.text(painter, x, y, "comber_afc: routed signal wires", size=22, bold=True)
    picture.text(painter, x, y + 30, f"{run}, {layout.source()}", size=17)
    y += 80
    for layer, colour in LAYER_COLOURS.items():
        picture.legend_swatch(painter, x, y, colour, f"{layer}, {length[layer]:,.0f} mm", size=17)
        y += 32
    y += 20
    notes = [
        f"{sum(length.values()) / 1000:.1f} m of signal and clock wire",
        f"in {len(layout.nets):,} nets. The power grid, the rails",
        "and the pad ring's supply nets (special",
        "nets) and the vias are left out.",
        "The SRAMs block Metal1 to Metal4.",
    ]
    for line in notes:
        picture.text(painter, x, y, line, size=16)
        y += 24
    y += 20
    picture.text(painter, x, y, f"Inset: {INSET_SIZE:.0f} x {INSET_SIZE:.0f} um at the centre of the core,", size=16)
    picture.text(painter, x, y + 24, f"x {window[0]:,.1f} to {window[2]:,.1f} um, "
                 f"y {window[1]:,.1f} to {window[3]:,.1f} um", size=16)
    y += 44
    painter.drawImage(pya.QPointF(x, y), inset.image())
    painter.setPen(pya.QPen(pya.QColor(0, 0, 0)))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.drawRect(pya.QRectF(x, y, inset.width, inset.height))
painter.end()

picture.save(image, output)
print(f"wrote {output}: {canvas.width} x {canvas.height} px")
