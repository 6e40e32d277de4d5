import json
import os
import re
import sys
from array import array

import numpy

# The pictures read the same abstracts as the layout scripts (flow/settings.tcl): the flow
# platform's, and the kit's for the 512x32 SRAM, which the platform lacks.
PLATFORM_LEF = "platforms/ihp-sg13g2/lef"
KIT_SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
CELL_LEFS = ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
SRAM_COUNT = 8
CORE_MARGIN = 362.88
SIZE_LIMIT = 1_400_000
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna)")
PAD_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
DATABASE_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


# Exit with a number, because KLayout takes a message alone as success.
def fail(message):
    print(f"FAIL  {message}", file=sys.stderr)
    sys.exit(1)


# A picture names the run that made its layout, not a folder of the machine that drew it.
def run_name(run):
    if not run or "/" in run:
        fail(f"the run is named {run!r}; give a run's name, such as release-15")
    return run


def unescape(name):
    return name.replace("\\", "")


# ABSTRACTS
class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_points = {}


def abstract_files():
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], PLATFORM_LEF)
    kit = os.path.join(os.environ["PDK_ROOT"], KIT_SRAM_LEF)
    files = [os.path.join(platform, name) for name in CELL_LEFS]
    for sram in SRAMS:
        own = os.path.join(platform, sram + ".lef")
        files.append(own if os.path.exists(own) else os.path.join(kit, sram + ".lef"))
    return files


def read_abstracts():
    macros = {}
    for path in abstract_files():
        if not os.path.exists(path):
            fail(f"abstract {path} not found")
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], Macro(words[1]))
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "RECT" and pin is not None and pin not in macro.pin_points:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    macro.pin_points[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro.name):
                    if words[1] == macro.name:
                        macro = None
                    pin = None
    return macros


# DEF
class Net:
    __slots__ = ("name", "pins", "use", "wires")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.wires = None


class Layout:
    """Die, components and nets of one DEF. Positions are in microns, wires in DEF units."""

    def __init__(self, path, wires=False):
        if not os.path.isfile(path):
            fail(f"DEF {path} not found")
        self.path = path
        self.macros = read_abstracts()
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.bond_pads_drawn = 0
        self.bond_pad_exits = []
        self.read(path, wires)
        self.read_bond_pads()
        self.check()

    def read(self, path, wires):
        section = None
        declared = {}
        statement = []
        self.ended = False
        with open(path) as file:
            for line in file:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = [int(words[i]) / self.units for i in (2, 3, 6, 7)]
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] == "END" and words[1:] == ["DESIGN"]:
                        self.ended = True
                    continue
                if line.startswith("END "):
                    if statement:
                        fail(f"{path}: {section} ends inside a statement")
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = COMPONENT.match(line)
                    if match:
                        name, master, x, y, orient = match.groups()
                        self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
                    elif line.strip():
                        fail(f"{path}: component line not understood: {line.strip()[:80]}")
                    continue
                statement.extend(line.split())
                if statement and statement[-1] == ";":
                    self.add_net(statement, wires)
                    statement = []
        self.declared = declared

    # The final DEF goes without bond pads, which the merge draws from the list beside it.
    def read_bond_pads(self):
        if os.path.basename(self.path) != "comber_afc.def":
            return
        inputs = os.path.join(os.path.dirname(self.path), "gds_inputs.json")
        if not os.path.isfile(inputs):
            fail(f"{inputs} with the bond pads of the final DEF not found")
        with open(inputs) as file:
            given = json.load(file)
        for pad in given["bond_pads"]:
            orient = DATABASE_ORIENTATIONS[pad["orient"]]
            self.components[pad["name"]] = (given["bond_pad"], pad["x"] / given["dbu"], pad["y"] / given["dbu"], orient)
            self.bond_pad_exits.append([value / given["dbu"] for value in pad["exit"]])
        self.bond_pads_drawn = len(given["bond_pads"])

    def add_net(self, words, wires):
        net = Net(unescape(words[1]))
        self.nets[net.name] = net
        index = 2
        count = len(words)
        while index < count and words[index] == "(":
            net.pins.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        segments = array("i") if wires else None
        layer = None
        previous = None
        while index < count:
            word = words[index]
            if word == "+" or word == ";":
                index += 1
                continue
            if word == "USE":
                net.use = words[index + 1]
                index += 2
            elif word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = SIGNAL_LAYERS.index(words[index + 1]) if words[index + 1] in SIGNAL_LAYERS else -1
                previous = None
                index += 2
            elif word == "(":
                end = words.index(")", index)
                x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
                y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
                if segments is not None and previous is not None and layer >= 0 and (x, y) != previous:
                    segments.extend((layer, previous[0], previous[1], x, y))
                previous = (x, y)
                index = end + 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word in ("MASK", "NONDEFAULTRULE", "TAPERRULE", "STYLE", "SOURCE", "WEIGHT", "SHAPE"):
                index += 2
            else:
                index += 1
        net.wires = segments

    def check(self):
        if self.units is None or self.die is None:
            fail(f"{self.path} has no UNITS or DIEAREA line")
        if not self.ended:
            fail(f"{self.path} has no END DESIGN line, so it was cut short")
        for section, found in (("COMPONENTS", len(self.components) - self.bond_pads_drawn), ("NETS", len(self.nets))):
            if self.declared.get(section) != found:
                fail(f"{self.path}: {found} {section.lower()} read, {self.declared.get(section)} declared")
        unknown = {master for master, *_ in self.components.values() if master not in self.macros}
        if unknown:
            fail(f"no abstract for {', '.join(sorted(unknown)[:5])}")
        if len(self.srams()) != SRAM_COUNT:
            fail(f"{len(self.srams())} SRAMs placed, {SRAM_COUNT} expected")

    def core(self):
        x0, y0, x1, y1 = self.die
        return x0 + CORE_MARGIN, y0 + CORE_MARGIN, x1 - CORE_MARGIN, y1 - CORE_MARGIN

    def source(self):
        return "/".join(self.path.split("/")[-2:])

    def box(self, name):
        master, x, y, orient = self.components[name]
        macro = self.macros[master]
        if orient in ("E", "W", "FE", "FW"):
            return x, y, x + macro.height, y + macro.width
        return x, y, x + macro.width, y + macro.height

    def pin_point(self, instance, pin):
        master, x, y, orient = self.components[instance]
        macro = self.macros[master]
        if pin not in macro.pin_points:
            fail(f"{master} has no shape for pin {pin}")
        px, py = macro.pin_points[pin]
        w, h = macro.width, macro.height
        local = {"N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
                 "W": (h - py, px), "E": (py, w - px), "FW": (py, px), "FE": (h - py, w - px)}[orient]
        return x + local[0], y + local[1]

    def srams(self):
        return sorted(name for name, (master, *_) in self.components.items() if master in SRAMS)

    def pads(self):
        return [name for name, (master, *_) in self.components.items() if PAD_CELL.match(master)]

    def standard_cells(self):
        for name, (master, *_) in self.components.items():
            if master not in SRAMS and not PAD_CELL.match(master) and not PHYSICAL_CELL.match(master):
                yield name

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PIN"
        return self.macros[self.components[instance][0]].pins.get(pin, "INOUT")

    def driver(self, net):
        for instance, pin in net.pins:
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return instance
        return None


def sram_label(name):
    return name.split("/")[-2]


def sram_size(master):
    return re.search(r"_(\d+x\d+)_", master).group(1)


# CANVAS
class Canvas:
    """An area of the die, the whole die unless given, drawn at a fixed scale into an RGB array,
    with a panel on the right for the legend."""

    def __init__(self, layout, scale, panel=0, margin=40, area=None, background=(255, 255, 255)):
        self.layout = layout
        self.scale = scale
        self.margin = margin
        self.area = area or layout.die
        x0, y0, x1, y1 = self.area
        self.die_width = int(round((x1 - x0) * scale))
        self.die_height = int(round((y1 - y0) * scale))
        self.width = self.die_width + 2 * margin + panel
        self.height = self.die_height + 2 * margin
        self.panel_x = self.die_width + 2 * margin
        self.pixels = numpy.empty((self.height, self.width, 3), numpy.uint8)
        self.pixels[:] = background

    def column(self, x):
        return self.margin + (x - self.area[0]) * self.scale

    def row(self, y):
        return self.margin + (self.area[3] - y) * self.scale

    def fill(self, x0, y0, x1, y1, colour):
        left = min(max(int(self.column(x0)), 0), self.width - 1)
        right = min(max(int(self.column(x1)), left + 1), self.width)
        top = min(max(int(self.row(y1)), 0), self.height - 1)
        bottom = min(max(int(self.row(y0)), top + 1), self.height)
        self.pixels[top:bottom, left:right] = colour

    def coverage(self, segments, minimum_width=1):
        """Pixels covered by Manhattan segments (x0, y0, x1, y1 in microns), as counts of segments."""
        counts = numpy.zeros((self.height + 1, self.width + 1), numpy.float32)
        x0 = self.column(numpy.minimum(segments[:, 0], segments[:, 2]))
        x1 = self.column(numpy.maximum(segments[:, 0], segments[:, 2]))
        y0 = self.row(numpy.maximum(segments[:, 1], segments[:, 3]))
        y1 = self.row(numpy.minimum(segments[:, 1], segments[:, 3]))
        inside = (x1 >= 0) & (x0 < self.width) & (y1 >= 0) & (y0 < self.height)
        if not inside.any():
            return counts[:-1, :-1]
        x0 = numpy.clip(x0[inside], 0, self.width - 1).astype(int)
        x1 = numpy.clip(x1[inside], 0, self.width - 1).astype(int)
        y0 = numpy.clip(y0[inside], 0, self.height - 1).astype(int)
        y1 = numpy.clip(y1[inside], 0, self.height - 1).astype(int)
        x1 = numpy.minimum(numpy.maximum(x1, x0 + minimum_width - 1), self.width - 1)
        y1 = numpy.minimum(numpy.maximum(y1, y0 + minimum_width - 1), self.height - 1)

        # Every segment is a rectangle of pixels; a summed-area difference adds all of them at once
        numpy.add.at(counts, (y0, x0), 1)
        numpy.add.at(counts, (y0, x1 + 1), -1)
        numpy.add.at(counts, (y1 + 1, x0), -1)
        numpy.add.at(counts, (y1 + 1, x1 + 1), 1)
        counts = counts.cumsum(axis=0).cumsum(axis=1)
        return counts[:-1, :-1]

    def blend(self, opacity, colour):
        alpha = numpy.clip(opacity, 0.0, 1.0)[:, :, None]
        self.pixels[:] = (self.pixels * (1.0 - alpha) + numpy.array(colour, numpy.float32) * alpha).astype(numpy.uint8)

    def image(self):
        import pya

        header = b"P6 %d %d 255\n" % (self.width, self.height)
        image = pya.QImage.fromData(header + self.pixels.tobytes())
        if image.isNull() or image.width() != self.width:
            fail("the picture could not be built from its pixels")
        return image.convertToFormat(pya.QImage.Format_RGB32)


# PAINTING
def painter_for(image):
    import pya

    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
    return painter


def text(painter, x, y, words, size=14, bold=False, align="left", colour=(0, 0, 0), angle=0, halo=False):
    import pya

    font = pya.QFont("DejaVu Sans", 1)
    font.setPixelSize(size)
    font.setBold(bold)
    painter.setFont(font)
    metrics = pya.QFontMetrics(font)
    advance = metrics.horizontalAdvance(words)
    shift = {"left": 0, "centre": -advance / 2, "right": -advance}[align]
    painter.save()
    painter.translate(x, y)
    painter.rotate(angle)
    if halo:
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 215)))
        painter.drawRect(pya.QRectF(shift - 3, -size * 0.55, advance + 6, size * 1.25))
    painter.setPen(pya.QPen(pya.QColor(*colour)))
    painter.drawText(pya.QPointF(shift, size * 0.38), words)
    painter.restore()
    return advance


def outline(painter, canvas, box, colour=(0, 0, 0), width=1.0, fill=None, style=None):
    import pya

    pen = pya.QPen(pya.QColor(*colour))
    pen.setWidthF(width)
    if style == "dash":
        pen.setStyle(pya.Qt.DashLine)
    painter.setPen(pen)
    painter.setBrush(pya.QBrush(pya.QColor(*fill)) if fill else pya.QBrush(pya.Qt.NoBrush))
    x0, y0, x1, y1 = box
    painter.drawRect(pya.QRectF(canvas.column(x0), canvas.row(y1),
                                (x1 - x0) * canvas.scale, (y1 - y0) * canvas.scale))


def draw_srams(painter, canvas, fill=None, names=True, border=(0, 0, 0)):
    layout = canvas.layout
    for name in layout.srams():
        box = layout.box(name)
        outline(painter, canvas, box, border, 2.0, fill)
        if names:
            x = canvas.column((box[0] + box[2]) / 2)
            y = canvas.row((box[1] + box[3]) / 2)
            text(painter, x, y - 10, sram_label(name), size=17, bold=True, align="centre", halo=True)
            text(painter, x, y + 11, sram_size(layout.components[name][0]), size=14, align="centre", halo=True)


def draw_pads(painter, canvas, names=False):
    layout = canvas.layout
    die_x = (layout.die[0] + layout.die[2]) / 2
    die_y = (layout.die[1] + layout.die[3]) / 2
    for name in layout.pads():
        master = layout.components[name][0]
        if master.startswith("sg13g2_Filler"):
            fill = (228, 228, 228)
        elif master.startswith("bondpad"):
            fill = (150, 150, 150)
        else:
            fill = (205, 205, 205)
        outline(painter, canvas, layout.box(name), (120, 120, 120), 0.6, fill)
    for box in layout.bond_pad_exits:
        outline(painter, canvas, box, (120, 120, 120), 0.6, (150, 150, 150))
    if not names:
        return
    for name in layout.pads():
        master = layout.components[name][0]
        if not master.startswith("sg13g2_IOPad") or not name.startswith("u_pad_"):
            continue
        x0, y0, x1, y1 = layout.box(name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        signal = name[len("u_pad_"):].split("/")[0]
        if abs(y - die_y) / (layout.die[3] - layout.die[1]) > abs(x - die_x) / (layout.die[2] - layout.die[0]):
            text(painter, canvas.column(x), canvas.row(y), signal, size=11, align="centre", angle=-90)
        else:
            text(painter, canvas.column(x), canvas.row(y), signal, size=11, align="centre")


def legend_swatch(painter, x, y, colour, label, size=15, marker="box", square=6):
    import pya

    painter.setPen(pya.QPen(pya.QColor(60, 60, 60)))
    painter.setBrush(pya.QBrush(pya.QColor(*colour)))
    if marker == "line":
        pen = pya.QPen(pya.QColor(*colour))
        pen.setWidthF(4)
        painter.setPen(pen)
        painter.drawLine(pya.QLineF(x, y, x + 26, y))
    elif marker == "square":
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.drawRect(pya.QRectF(x + 13 - square / 2, y - square / 2, square, square))
    else:
        painter.drawRect(pya.QRectF(x, y - 8, 26, 16))
    text(painter, x + 36, y, label, size=size)


def save(image, output):
    """Write the picture under a temporary name first, so that a failed run leaves no partial file.
    A picture that would pass SIZE_LIMIT is written with a palette of 256 colours."""
    import pya

    partial = output + ".partial"
    if not image.save(partial, "PNG"):
        fail(f"cannot write {output}")
    if os.path.getsize(partial) > SIZE_LIMIT:
        image = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
        if not image.save(partial, "PNG"):
            fail(f"cannot write {output}")
    os.replace(partial, output)
