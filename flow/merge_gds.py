# ============================================================================
# merge_gds.py  Stream the final DEF with the cells' GDS
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Read the DEF
# ----------------------------------------------------------------------------
# The LEF files are given with full paths, because the technology file names
# them relative to a folder that the DEF does not lie in, and the reader then
# drops the vias with a warning only.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# Only the mapped layers are streamed. Placement blockages and regions would
# otherwise land on layer numbers that the kit uses for other purposes.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
options.create_other_layers = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge: no cell {top} in {def_file}")

# ----------------------------------------------------------------------------
# Replace the LEF views of the cells
# ----------------------------------------------------------------------------
# Only the library cells are emptied. Via cells from the DEF keep their
# shapes.
masters = set()
for path in lef_files.split():
    with open(path) as lef:
        for line in lef:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                masters.add(found.group(1))

for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

for path in gds_files.split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------
allowed = re.compile(allow_empty)
empty = sorted(
    layout.cell(index).name
    for index in top_cell.called_cells()
    if layout.cell(index).is_empty() and not allowed.fullmatch(layout.cell(index).name)
)
if empty:
    sys.exit("merge: cells without layout: " + " ".join(empty))

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)
merged.write(gds_file)
print(f"merge: wrote {gds_file} with {len(top_cell.called_cells())} cells under {top}")
