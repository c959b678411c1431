# Streams a top's DEF to GDS with KLayout, merging the kit's cell layouts and
# the hardened slice's GDS (run as: klayout -zz -r scripts/stream_merge.py with
# -rd design_name, in_def, in_files, tech_file and out_file).
#
# The steps are those of the flow's DEF-to-stream merge, with one more: the
# DEF reader makes a cell for each via that the top's DEF defines, named
# VIA_<via>, and the slice's GDS holds cells of its own vias named the same
# way. Read into one layout, two cells of one name become one, and the top's
# vias then carry the slice's via shapes too, which can reach past the top's
# wires. Each via cell of the top whose name a merged stream also uses for a
# cell of other shapes is therefore renamed, with the design's name appended,
# before the streams are read. The slice's cells keep their names and shapes.
import os
import re
import sys

import pya

errors = 0
tech = pya.Technology()
tech.load(tech_file)  # noqa: F821 - set by klayout -rd
options = tech.load_layout_options
layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top_index = layout.cell(design_name).cell_index()  # noqa: F821

# Empty every cell but the top, the vias and the DEF's fill: the streams
# bring the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# Rename the top's via cells whose names a merged stream also uses for a
# cell of other shapes


def shapes_of(owner, cell):
    """The cell's own shapes, as (layer, datatype, polygon) in um."""
    found = set()
    for index in owner.layer_indexes():
        info = owner.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.dpolygon is not None:
                found.add((info.layer, info.datatype, str(shape.dpolygon)))
    return found


streams = in_files.split()  # noqa: F821
others = {}
for path in streams:
    other = pya.Layout()
    other.read(path)
    for cell in other.each_cell():
        if cell.name.startswith("VIA_"):
            others.setdefault(cell.name, set()).update(shapes_of(other, cell))
renamed = 0
for cell in list(layout.each_cell()):
    if cell.name.startswith("VIA_") and cell.name in others and others[cell.name] != shapes_of(layout, cell):
        new_name = f"{cell.name}_{design_name}"  # noqa: F821
        if layout.has_cell(new_name):
            print(f"[ERROR] cannot rename via cell {cell.name}: {new_name} exists")
            errors += 1
            continue
        print(f"[INFO] via cell {cell.name} renamed {new_name}, since a merged stream holds a cell of that name "
              "with other shapes")
        layout.rename_cell(cell.cell_index(), new_name)
        renamed += 1
print(f"[INFO] {renamed} via cells renamed")

for path in streams:
    print(f"\t{path}")
    layout.read(path)

# Copy the top's tree alone into a new layout
out = pya.Layout()
out.dbu = layout.dbu
top = out.create_cell(design_name)  # noqa: F821
top.copy_tree(layout.cell(design_name))  # noqa: F821

allow = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
missing = False
for cell in out.each_cell():
    if cell.is_empty():
        missing = True
        if allow.match(cell.name):
            print(f"[WARNING] LEF Cell '{cell.name}' ignored. Matches GDS_ALLOW_EMPTY.")
        else:
            print(f"[ERROR] LEF Cell '{cell.name}' has no matching GDS/OAS cell. Cell will be empty.")
            errors += 1
if not missing:
    print("[INFO] All LEF cells have matching GDS/OAS cells")
for cell in out.each_cell():
    if cell.name != design_name and cell.parent_cells() == 0:  # noqa: F821
        print(f"[ERROR] Found orphan cell '{cell.name}'")
        errors += 1

out.write(out_file)  # noqa: F821
sys.exit(1 if errors else 0)
