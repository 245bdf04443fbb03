# GDS layers changed by a metal-only ECO

import re
import sys

import pya


# Read both streams, and name each layer as the kit's technology does
layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
names = {}
for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(properties).read()):
    names[(int(layer), int(datatype))] = name
layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
print(f"gds_difference: {len(layers)} layers in {before} and {after}")

# Compare each layer flat, as the union of its shapes
changed = []
for layer, datatype in layers:
    regions = []
    for layout in layouts:
        top_cell = layout.cell(top)
        if top_cell is None:
            print(f"gds_difference: FAIL, no cell {top}")
            sys.exit(1)
        index = layout.find_layer(layer, datatype)
        region = pya.Region(top_cell.begin_shapes_rec(index)) if index is not None else pya.Region()
        regions.append(region.merged())
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    name = names.get((layer, datatype), "unnamed")
    changed.append(name)
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    print(f"gds_difference: {name} ({layer}/{datatype}) differs in {difference.count()} polygons, {area:.4f} um2")
print(f"gds_difference: {len(changed)} of {len(layers)} layers differ: {', '.join(changed) or 'none'}")
