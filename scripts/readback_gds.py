import re
import sys

import klayout.db as db

# KLayout passes the GDS as gds, the final DEF as def and the expected top cell as top.
SEAL_RING = (39, 0)
SEAL_RING_CELL = "sealring"
FILL_DATATYPE = 22
# The kit's SRAM layouts hold empty placeholders of its bit-cell kit.
EMPTY_ALLOWED = ("RM_IHPSG13_1P_BITKIT_16x2_",)

failures = 0


# Exit with a number, because KLayout takes a message as success.
def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def check(ok, message):
    global failures
    print(f"{'pass' if ok else 'FAIL':4}  {message}")
    failures += not ok


die = None
with open(globals()["def"]) as file:
    for line in file:
        if match := re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line):
            units = int(match.group(1))
        elif match := re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
            die = [int(value) / units for value in match.groups()]
            break
if die is None:
    fail(f"no DIEAREA in {globals()['def']}")

layout = db.Layout()
layout.read(gds)

# TOP CELL AND OUTLINE
tops = [cell.name for cell in layout.top_cells()]
check(tops == [top], f"top cells {tops}, expected [{top}]")
cell = layout.cell(top)
if cell is None:
    fail(f"no cell {top} in {gds}")
box = cell.dbbox()
check(abs(box.left - die[0]) < 0.001 and abs(box.bottom - die[1]) < 0.001
      and abs(box.right - die[2]) < 0.001 and abs(box.top - die[3]) < 0.001,
      f"outline {box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f}), "
      f"DEF die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

# SEAL RING
# The kit's ring draws its EdgeSeal 32.2 um inside the outline, and its boundary on the outline.
rings = [inst for inst in cell.each_inst() if inst.cell.name == SEAL_RING_CELL]
ring_box = rings[0].dbbox() if len(rings) == 1 else db.DBox()
seal = layout.find_layer(*SEAL_RING)
drawn = seal is not None and not rings[0].cell.dbbox_per_layer(seal).empty() if rings else False
check(len(rings) == 1 and drawn and ring_box == box,
      f"{len(rings)} {SEAL_RING_CELL} cell on the outline ({ring_box}), EdgeSeal {SEAL_RING[0]}/{SEAL_RING[1]} drawn: {drawn}")

# FILL
filled = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos() if info.datatype == FILL_DATATYPE)
check(len(filled) >= 7, f"{len(filled)} fill layers ({', '.join(filled)})")

# CELLS
placeholders = [each.name for each in layout.each_cell() if each.is_empty() and each.name.startswith(EMPTY_ALLOWED)]
empty = [each.name for each in layout.each_cell() if each.is_empty() and each.name not in placeholders]
check(not empty, f"{len(empty)} empty cells{' such as ' + ', '.join(empty[:5]) if empty else ''}, "
      f"beside {len(placeholders)} placeholders of the SRAM layouts")
instances = sum(1 for _ in cell.each_inst())
print(f"{layout.cells()} cells, {instances} instances in {top}")

if failures:
    fail(f"{failures} GDS read-back checks failed")
print(f"read-back of {gds} passed")
