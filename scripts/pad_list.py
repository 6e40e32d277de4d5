#!/usr/bin/env python3
import re
import sys

# Plain Python has the klayout package, and KLayout's own interpreter, which runs the bond
# diagram, has the same classes as pya.
try:
    import klayout.db as layout_db
except ImportError:
    import pya as layout_db

ROW = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
BOND_PAD = "bondpad_70x70"
EXIT = "bond_pad_exit"
BOND_SIZE = 70.0
PAD_COUNT = 48
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SIDES = ("south", "east", "north", "west")


# Exit with a number, because KLayout, which runs the bond diagram, takes a message as success.
def fail(message):
    print(f"FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    units, die, masters, places = None, None, {}, {}
    in_components = False
    with open(path) as file:
        for line in file:
            if match := UNITS.match(line):
                units = int(match.group(1))
            elif match := DIE.match(line):
                die = [int(value) for value in match.groups()]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and (match := ROW.match(line)):
                name, master, x, y, _ = match.groups()
                name = name.replace("\\/", "/")
                masters[name] = master
                places[name] = (int(x), int(y))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not masters:
        fail(f"{path} has no placed components")
    return units, die, masters, places


# The merge draws the bond pads and their exits in the GDS alone, each named by property 1.
def read_bond_pads(path):
    layout = layout_db.Layout()
    layout.read(path)
    cells = {name: layout.cell(name) for name in (BOND_PAD, EXIT)}
    for name, cell in cells.items():
        if cell is None:
            fail(f"{path} has no cell {name}")
    found = {BOND_PAD: {}, EXIT: {}}
    for instance in layout.top_cell().each_inst():
        kind = next((name for name, cell in cells.items() if instance.cell_index == cell.cell_index()), None)
        if kind is None:
            continue
        name = instance.property(1)
        if not name:
            fail(f"a {kind} of {path} carries no name")
        if name in found[kind]:
            fail(f"{kind} {name} stands twice in {path}")
        found[kind][name] = instance.bbox()
    pads = {}
    for name, box in found[BOND_PAD].items():
        if abs(box.width() * layout.dbu - BOND_SIZE) > 1e-6 or abs(box.height() * layout.dbu - BOND_SIZE) > 1e-6:
            fail(f"bond pad {name} is {box.width() * layout.dbu} x {box.height() * layout.dbu} um")
        exit_box = found[EXIT].get(name)
        if exit_box is None or not exit_box.touches(box) or exit_box.overlaps(box):
            fail(f"bond pad {name} has no exit beside it")
        pads[name] = (box.center().x * layout.dbu, box.center().y * layout.dbu,
                      min(exit_box.width(), exit_box.height()) * layout.dbu)
    if len(found[EXIT]) != len(pads):
        fail(f"{len(found[EXIT])} exits for {len(pads)} bond pads")
    return pads


class Die:
    """Pad cells of the final DEF and bond pads of the GDS, numbered counter-clockwise from the west end of the south side."""

    def __init__(self, path, gds):
        units, die, masters, places = read_def(path)
        self.width = (die[2] - die[0]) / units
        self.height = (die[3] - die[1]) / units
        self.pad_cells = []
        for name, master in masters.items():
            if master.startswith(("sg13g2_IOPad", "sg13g2_Corner")):
                self.pad_cells.append((master, places[name][0] / units, places[name][1] / units))

        # Bond pads sit over the pad cells of the ring, named after them
        pads = []
        exits = set()
        for name, (x, y, exit_length) in read_bond_pads(gds).items():
            exits.add(round(exit_length, 3))
            if not name.startswith("IO_BOND_"):
                fail(f"bond pad {name} does not name its pad cell")
            cell = name[len("IO_BOND_"):]
            if cell not in masters:
                fail(f"bond pad {name} stands over no pad cell")
            pads.append({"cell": cell, "master": masters[cell], "x": x, "y": y})
        if len(pads) != PAD_COUNT:
            fail(f"{len(pads)} bond pads found, {PAD_COUNT} expected")
        if len(exits) != 1:
            fail(f"the bond pads' exits differ in length: {sorted(exits)}")
        self.exit_length = exits.pop()

        along = {"south": lambda pad: pad["x"], "east": lambda pad: pad["y"],
                 "north": lambda pad: -pad["x"], "west": lambda pad: -pad["y"]}
        for pad in pads:
            pad["side"] = self.side(pad["x"], pad["y"])
        pads.sort(key=lambda pad: (SIDES.index(pad["side"]), along[pad["side"]](pad)))
        for number, pad in enumerate(pads, start=1):
            pad["number"] = number
            pad["signal"] = self.signal(pad["cell"], pad["master"])
        self.pads = pads

        self.pitches = {}
        for side in SIDES:
            axis = "x" if side in ("south", "north") else "y"
            row = sorted(pad[axis] for pad in pads if pad["side"] == side)
            if len(row) < 2:
                fail(f"the {side} side has {len(row)} bond pads, no pitch")
            self.pitches[side] = min(b - a for a, b in zip(row, row[1:]))

    def side(self, x, y):
        distances = {"south": y, "east": self.width - x, "north": self.height - y, "west": x}
        return min(distances, key=distances.get)

    @staticmethod
    def signal(cell, master):
        if master in SUPPLIES:
            return SUPPLIES[master]
        wrapper = cell.split("/")[0]
        if not wrapper.startswith("u_pad_"):
            fail(f"pad cell {cell} is not in a pad wrapper")
        return re.sub(r"^scan_(in|out)(\d)$", r"scan_\1[\2]", wrapper[len("u_pad_"):])


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    if len(sys.argv) != 4:
        fail("usage: pad_list.py FINAL_DEF FINAL_GDS OUTPUT_RST")
    die = Die(sys.argv[1], sys.argv[2])

    counts = {side: sum(pad["side"] == side for pad in die.pads) for side in SIDES}
    pitch_rows = [(side, str(counts[side]), f"{die.pitches[side]:.2f}") for side in SIDES]
    pad_rows = [(str(pad["number"]), pad["side"], pad["signal"], pad["master"], f"{pad['x']:.2f}", f"{pad['y']:.2f}")
                for pad in die.pads]

    lines = [
        "Pad list and bond pads",
        "======================",
        "",
        "Generated by ``make doc/pad_list.rst`` (``scripts/pad_list.py``) from the final DEF and GDS.",
        "Pads are numbered counter-clockwise from the west end of the south side, seen from above with north",
        "up, as in the bond diagram below. Each position is the centre of the 70 x 70 um bond pad, from",
        f"the lower left corner of the {die.width:.2f} x {die.height:.2f} um die, whose outline includes the seal ring.",
        f"Each bond pad joins its pad cell's pin through a metal exit {die.exit_length:.1f} um long, on Metal2 to TopMetal2.",
        "",
        ".. image:: figures/bond_diagram.png",
        "   :alt: bond diagram: die outline, seal ring, pad ring and the 48 numbered bond pads",
        "",
        "The pitch is the smallest distance between the centres of neighbouring bond pads on a side.",
        "",
    ]
    lines += table(("side", "pads", "pitch (um)"), pitch_rows)
    lines.append("")
    lines += table(("pad", "side", "signal or supply", "cell", "x (um)", "y (um)"), pad_rows)
    with open(sys.argv[3], "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
