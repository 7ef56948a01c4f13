# GDS merge

import re
import sys

import pya

errors = 0


def fail(message):
    global errors
    errors += 1
    print(f"gds: ERROR {message}")


# Read the routed DEF with the kit's layer map. The LEF files are given with
# their full paths, because the technology file's own paths count from the
# DEF's folder and a miss there only warns, leaving the GDS without vias.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no top cell {top} in the DEF")
    sys.exit(1)
print(f"gds: read {design_def}, {layout.cells()} cells")

# Empty the cells that the LEF abstracts made, keeping the vias, so that the
# cells' own layouts take their place by name
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cell layouts into the same layout
for file in gds.split():
    layout.read(file)
    print(f"gds: merged {file}")

# Keep the design's tree alone, with every cell as an instance
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

# Every placed cell must have a layout, but for the macros that have none
empty_allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout, allowed")
        else:
            fail(f"{cell.name} has no layout")

# Check that the routing came through, vias included
for name, number in (("V1", 21), ("V2", 25), ("M2", 20), ("M7", 70)):
    layer = merged.find_layer(number, 0)
    shapes = 0
    if layer is not None:
        for cell in merged.each_cell():
            shapes += cell.shapes(layer).size()
    print(f"gds: {name} ({number}/0) shapes {shapes}")
    if shapes == 0:
        fail(f"no {name} shapes")

merged.write(out)
print(f"gds: wrote {out}")
if errors:
    print(f"gds: FAILED ({errors})")
    sys.exit(1)
print("gds: PASSED")
