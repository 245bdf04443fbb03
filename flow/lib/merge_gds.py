# GDS merge

import re
import sys

import pya


# Read the DEF with every LEF given by full path, because the technology's own
# LEF list counts from the DEF's folder and streams without vias elsewhere
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"merge_gds: no cell {top} in {def_file}")
    sys.exit(1)

# Empty the LEF views of the cells, keeping the vias that the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Fill them from the cell libraries
for stream in gds.split():
    print(f"merge_gds: reading {stream}")
    layout.read(stream)

# Copy the top and what it uses into a clean layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# Only cells without a drawn view may stay empty
allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in merged.each_cell():
    if cell.name != top and cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"merge_gds: {cell.name} has no drawn view and stays empty")
        else:
            missing.append(cell.name)
if missing:
    print("merge_gds: no GDS for " + " ".join(sorted(missing)))
    sys.exit(1)

merged.write(out)
print(f"merge_gds: wrote {out} with {merged.cells()} cells")
