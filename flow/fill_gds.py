import math
import time

import klayout.db as db

# KLayout passes the sealed GDS as input, the filled one as output, and optionally threads.
started = time.time()
layout = db.Layout()
layout.read(input)
top = layout.top_cell()


def units(microns):
    return round(microns / layout.dbu)


def log(step):
    print(f"{time.time() - started:6.1f} s  {step}", flush=True)


# LAYERS
ACTIV = 1
GATPOLY = 5
TRANS = 26
EDGE_SEAL = 39
NO_METAL_FILL = 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
WIRING = set(METALS.values()) | {19, 29, 49, 66, 125, 126, 133, 134}
FILL = 22

cell_layers = {}
for cell in layout.each_cell():
    cell_layers[cell.cell_index()] = {
        layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()
    }

# FILL AREA
# Fill stays 5 um inside the seal ring, which covers the ring's 4.9 um rule to Activ.
seal_ring = db.Region(top.begin_shapes_rec(layout.layer(EDGE_SEAL, 0)))
if seal_ring.is_empty():
    raise RuntimeError(f"{input} has no seal ring to fill inside")
inside = seal_ring.holes().sized(-units(5.0))

# CELL OUTLINES
# Every instance but the via cells and the seal ring is a standard cell, an SRAM, a pad or a bond
# pad. Metal fill keeps out of the SRAMs and pads on the layers that they draw, so that their
# layouts stay as delivered.
outlines = db.Region()
macros = {number: db.Region() for number in METALS.values()}
two_rows = units(2 * 3.78)  # standard-cell rows are 3.78 um
for instance in top.each_inst():
    layers = cell_layers[instance.cell_index]
    if EDGE_SEAL in layers or layers <= WIRING:
        continue
    box = instance.bbox()
    outlines.insert(box)
    if box.height() > two_rows and box.width() > two_rows:
        for number in METALS.values():
            if number in layers:
                macros[number].insert(box)
outlines.merge()
log(f"{outlines.count()} merged cell outlines")

# ACTIV AND GATPOLY FILL
# A tile holds an Activ square below a GatPoly square, apart so that they form no dummy gate. Tiles
# keep 1.1 um from every cell outline, the largest space that the fill rules ask to the Activ,
# GatPoly, Cont, implant and NWell shapes inside a cell.
front_area = inside - outlines.sized(units(1.1))
tile_width = units(4.0)
tile_height = units(7.8)
activ_box = db.Box(units(0.3), units(0.3), units(3.7), units(3.5))
gatpoly_box = db.Box(units(0.4), units(3.9), units(3.6), units(7.5))

# Tile grid
bounds = front_area.bbox()
tiles = db.Region()
tiles.merged_semantics = False
for column in range(math.floor(bounds.left / tile_width), math.ceil(bounds.right / tile_width)):
    for row in range(math.floor(bounds.bottom / tile_height), math.ceil(bounds.top / tile_height)):
        tiles.insert(db.Box(0, 0, tile_width, tile_height).moved(column * tile_width, row * tile_height))
tiles = tiles.inside(front_area)

# Tile shapes
activ_fill = top.shapes(layout.layer(ACTIV, FILL))
gatpoly_fill = top.shapes(layout.layer(GATPOLY, FILL))
for tile in tiles.each():
    corner = tile.bbox().p1
    activ_fill.insert(activ_box.moved(corner.x, corner.y))
    gatpoly_fill.insert(gatpoly_box.moved(corner.x, corner.y))
log(f"{tiles.count()} Activ and GatPoly tiles")

# METAL FILL
# The free space of a layer is cut by a grid of squares, and every piece at least 1 um wide is kept.
# Unlike fixed squares, pieces fit between routed wires, which the core needs for its window
# density. The squares bound a piece to the 5 um maximum and set the density of open areas.
pitch = units(5.0)
square = {"Metal1": units(3.5), "Metal2": units(4.0), "Metal3": units(4.0), "Metal4": units(3.5), "Metal5": units(3.5)}
metal_space = units(0.42)
half_width = units(0.5)
grid = units(0.005)

die = top.bbox()
trans = db.Region(top.begin_shapes_rec(layout.layer(TRANS, 0)))
blocked = trans.sized(units(1.0)) + db.Region(top.begin_shapes_rec(layout.layer(NO_METAL_FILL, 0)))

for name, number in METALS.items():
    # Grid gaps
    gap = pitch - square[name]
    gaps = db.Region()
    for x in range(math.floor(die.left / pitch), math.ceil(die.right / pitch) + 1):
        gaps.insert(db.Box(x * pitch - gap, die.bottom, x * pitch, die.top))
    for y in range(math.floor(die.bottom / pitch), math.ceil(die.top / pitch) + 1):
        gaps.insert(db.Box(die.left, y * pitch - gap, die.right, y * pitch))
    area = inside - macros[number] - blocked - gaps

    # Pieces per tile
    # Tile edges run along the middle of the grid gaps, so that no piece is cut by a tile. A stepped
    # piece can still be narrower than 1 um from corner to corner, or lie diagonally within 0.42 um
    # of another, so such pieces are dropped.
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = int(globals().get("threads", 4))
    processor.tile_size(100 * pitch * layout.dbu, 100 * pitch * layout.dbu)
    processor.tile_origin(-gap / 2 * layout.dbu, -gap / 2 * layout.dbu)
    processor.tile_border(2.0, 2.0)
    layout.layer(number, 0)
    layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    processor.input("metal", db.RecursiveShapeIterator(layout, top, layers))
    processor.input("area", area)
    processor.var("space", metal_space)
    processor.var("half", half_width)
    processor.var("width", 2 * half_width)
    pieces = db.Region()
    processor.output("pieces", pieces)
    processor.queue("""
        var kept = (area - metal.sized(space)).sized(-half).sized(half);
        var narrow = kept.width_check(width).polygons(1) + kept.space_check(space).polygons(1);
        _output(pieces, kept.not_interacting(narrow));
    """)
    processor.execute(f"{name} fill")

    # Grid check
    off_grid = pieces.grid_check(grid, grid)
    if not off_grid.is_empty():
        first = off_grid[0].first.p1.to_dtype(layout.dbu)
        raise RuntimeError(f"{off_grid.count()} {name} fill vertices are off the 5 nm grid, such as {first}")
    top.shapes(layout.layer(number, FILL)).insert(pieces)
    log(f"{pieces.count()} {name} pieces")

layout.write(output)
log(f"wrote {output}")
