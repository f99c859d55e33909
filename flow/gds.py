# GDS merge
# Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd gds_file=G -rd tech_file=T -rd lef_files="A B" -rd cell_gds="C D"

import re
import sys

import pya

# Cells without a layout of their own stay empty in the GDS
BLACK_BOXES = r"fakeram7_.*"


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# Read the layer map from the kit's technology file where it lies
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# Name the LEFs by full path, so that vias resolve wherever the DEF lies
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_layout_files = cell_gds.split()
config.macro_resolution_mode = 2
print(f"gds: {len(config.lef_files)} LEF files, {len(config.macro_layout_files)} cell GDS files")

# Read the routed DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"expected one top cell, found {len(top)}")
top = top[0]
print(f"gds: read {def_file}, top cell {top.name}")

# Check that every placed cell has a layout
empty = set()
boxes = set()
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.bbox().empty():
        if re.fullmatch(BLACK_BOXES, cell.name):
            boxes.add(cell.name)
        else:
            empty.add(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
print(f"gds: {top.child_instances()} instances of cells and vias, black boxes: {', '.join(sorted(boxes)) or 'none'}")

# Check that the routing kept its wires and vias
# A via layer above the cells' own metal holds only the router's vias, so an empty one means they were lost.
shapes = 0
for layer_index in layout.layer_indexes():
    shapes += top.shapes(layer_index).size()
if shapes == 0:
    fail("the top cell has no wires")
print(f"gds: {shapes} wire shapes in the top cell")
for name in ("V2", "V3", "V4", "V5", "V6"):
    found = [index for index in layout.layer_indexes() if layout.get_info(index).name == name]
    if not found or layout.top_cell().begin_shapes_rec(found[0]).at_end():
        fail(f"no {name} vias")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
