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

# A cell that no GDS file holds would leave a hole in the layout.
top = layout.top_cell()
missing = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith(tuple(given["empty"]))
]
if missing:
    raise RuntimeError(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

layout.write(output)
print(f"wrote {output}: top cell {top.name}, {layout.cells()} cells")
