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
