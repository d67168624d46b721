import re
import sys

import pya

# klayout -b -r scripts/gds_check.py -rd gds=FILE -rd top=CELL [-rd block=CELL -rd copies=N]
layout = pya.Layout()
layout.read(gds)  # noqa: F821
errors = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:  # noqa: F821
    errors.append(f"top cells {tops}, expected {top}")  # noqa: F821

# the SRAM layouts carry empty placeholder cells of their bit cell kit
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
for cell in layout.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")

# a merged block must be its full layout, placed as often as the top places it
block_name = globals().get("block", "")
if block_name:
    block = layout.cell(block_name)
    if block is None:
        errors.append(f"no cell {block_name}")
    else:
        placed = sum(1 for _ in block.each_parent_inst())
        if placed != int(copies):  # noqa: F821
            errors.append(f"{block_name} placed {placed} times, expected {copies}")  # noqa: F821
        if block.child_cells() == 0:
            errors.append(f"{block_name} holds no cells")

for error in errors:
    print(f"gds_check: {gds}: {error}")  # noqa: F821
print(f"gds_check: {gds}, {layout.cells()} cells, {len(errors)} errors")  # noqa: F821
sys.exit(1 if errors else 0)
