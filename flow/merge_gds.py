import json

import klayout.db as db

# KLayout passes the file of gds.tcl as the variable inputs, and the output path as output.
with open(inputs) as file:
    given = json.load(file)

# The DEF names its cells, and the cells' own GDS files give their layouts. LEF paths are given
# in full, so the result does not depend on the folder that the DEF lies in.
config = db.LEFDEFReaderConfiguration()
config.map_file = given["map"]
config.read_lef_with_def = False
config.lef_files = given["lefs"]
config.macro_resolution_mode = 2
config.macro_layout_files = given["cells"]

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(given["def"], options)

# BOND PADS
# The final DEF has no bond pads. Each one is drawn here at the place and orientation that the
# floorplan gave it, with its lower left corner at the DEF location, and carries its name as
# property 1 for the pad list.
DEF_ORIENTATIONS = {
    "R0": db.Trans.R0, "R90": db.Trans.R90, "R180": db.Trans.R180, "R270": db.Trans.R270,
    "MX": db.Trans.M0, "MY": db.Trans.M90, "MXR90": db.Trans.M45, "MYR90": db.Trans.M135,
}
top = layout.top_cell()
if layout.cell(given["bond_pad"]) is not None:
    raise RuntimeError(f"the DEF already holds {given['bond_pad']}")
bond_source = db.Layout()
bond_source.read(given["bond_pad_gds"])
if bond_source.cell(given["bond_pad"]) is None:
    raise RuntimeError(f"{given['bond_pad_gds']} has no cell {given['bond_pad']}")
bond_cell = layout.create_cell(given["bond_pad"])
bond_cell.copy_tree(bond_source.cell(given["bond_pad"]))
scale = given["dbu"] * layout.dbu
if abs(scale - 1.0) > 1e-9:
    raise RuntimeError(f"the database has {given['dbu']} units a micron, the layout {1 / layout.dbu}")
for pad in given["bond_pads"]:
    if pad["orient"] not in DEF_ORIENTATIONS:
        raise RuntimeError(f"bond pad {pad['name']} has the orientation {pad['orient']}")
    turn = db.Trans(DEF_ORIENTATIONS[pad["orient"]], 0, 0)
    corner = bond_cell.bbox().transformed(turn).p1
    place = db.Trans(db.Vector(pad["x"] - corner.x, pad["y"] - corner.y)) * turn
    name = layout.properties_id([[1, pad["name"]]])
    top.insert(db.CellInstArray(bond_cell.cell_index(), place), name)
print(f"drew {len(given['bond_pads'])} bond pads")

# BOND PAD EXITS
# Each metal that leaves a bond pad runs on at its full width across the exit to the pad cell's
# pin, as the kit's Pad.fR asks. The strap carries every metal of the bond pad, with the bond
# pad's own vias between them at their size and pitch, 1 um inside the strap's edges. It is drawn
# along x and turned for the exits of the west and east sides.
METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
VIAS = {"Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
VIA_INSET = 1000
GRID = 5

sizes = set()
for pad in given["bond_pads"]:
    x0, y0, x1, y1 = pad["exit"]
    sizes.add((max(x1 - x0, y1 - y0), min(x1 - x0, y1 - y0)))
if len(sizes) != 1:
    raise RuntimeError(f"the exits differ in size: {sorted(sizes)}")
width, length = sizes.pop()
source_cell = bond_source.cell(given["bond_pad"])
pad_box = source_cell.bbox()
if width != pad_box.width():
    raise RuntimeError(f"the exits are {width} wide and the bond pad {pad_box.width()}")

exit_cell = layout.create_cell("bond_pad_exit")
for name, number in METALS.items():
    drawn = db.Region(source_cell.begin_shapes_rec(bond_source.layer(number, 0)))
    if not (drawn ^ db.Region(pad_box)).is_empty():
        raise RuntimeError(f"the bond pad does not carry {name} over its whole area")
    exit_cell.shapes(layout.layer(number, 0)).insert(db.Box(0, 0, width, length))
for name, number in VIAS.items():
    cuts = [item.shape().bbox().transformed(item.trans()) for item in source_cell.begin_shapes_rec(bond_source.layer(number, 0))]
    columns = sorted({cut.left for cut in cuts})
    if len(columns) < 2:
        raise RuntimeError(f"the bond pad has no array of {name}")
    size = cuts[0].width()
    pitch = columns[1] - columns[0]
    across = (width - 2 * VIA_INSET - size) // pitch + 1
    along = (length - 2 * VIA_INSET - size) // pitch + 1
    if along < 1:
        raise RuntimeError(f"the exit is too short for {name}")
    left = (width - (across - 1) * pitch - size) // 2 // GRID * GRID
    bottom = (length - (along - 1) * pitch - size) // 2 // GRID * GRID
    shapes = exit_cell.shapes(layout.layer(number, 0))
    for column in range(across):
        for row in range(along):
            shapes.insert(db.Box(0, 0, size, size).moved(left + column * pitch, bottom + row * pitch))

for pad in given["bond_pads"]:
    x0, y0, x1, y1 = pad["exit"]
    if x1 - x0 == width:
        place = db.Trans(db.Trans.R0, x0, y0)
    else:
        place = db.Trans(db.Trans.R90, x1, y0)
    instance = top.insert(db.CellInstArray(exit_cell.cell_index(), place), layout.properties_id([[1, pad["name"]]]))
    if instance.bbox() != db.Box(x0, y0, x1, y1):
        raise RuntimeError(f"the exit of {pad['name']} is drawn at {instance.bbox()}, not at {pad['exit']}")
print(f"drew {len(given['bond_pads'])} exits of {width / 1000:.1f} x {length / 1000:.1f} um")

# A cell that no GDS file holds would leave a hole in the layout.
missing = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith(tuple(given["empty"]))
]
if missing:
    raise RuntimeError(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

layout.write(output)
print(f"wrote {output}: top cell {top.name}, {layout.cells()} cells")
