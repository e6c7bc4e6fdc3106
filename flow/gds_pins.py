import sys

import pya

# PIN SHAPES
# Each pin of the top cell (datatype 251) must lie on drawn metal of its layer (datatype 0), since
# a parent level's wires and the layout checks see only the metal. A port that no cell reads or
# drives has no wire, and its pin is only reported.
layout = pya.Layout()
layout.read(gds)
top = layout.cell(design_name)
if top is None:
    print(f"pins: {gds} holds no cell {design_name}")
    sys.exit(1)
with open(open_ports) as source:
    unconnected = set(source.read().split())

pins = 0
bare = 0
idle = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    shapes = pya.Region(top.shapes(index))
    if shapes.is_empty():
        continue
    metal = pya.Region()
    metal_index = layout.find_layer(info.layer, 0)
    if metal_index is not None:
        metal = pya.Region(top.begin_shapes_rec(metal_index))
    labels = []
    label_index = layout.find_layer(info.layer, 2)
    if label_index is not None:
        labels = [(shape.text_pos, shape.text_string) for shape in top.shapes(label_index).each() if shape.is_text()]
    pins += shapes.count()
    for shape in shapes.interacting(shapes - metal).each():
        names = {name for position, name in labels if shape.bbox().contains(position)}
        if names and names <= unconnected:
            idle += 1
            continue
        bare += 1
        print(f"pins: {info.layer}/{info.datatype} pin {' '.join(sorted(names))} at {shape.bbox().to_dtype(layout.dbu)} lacks metal")

# INSTANCES
# The cells stay instances of their own GDS cells.
children = sum(1 for _ in top.each_inst())
print(f"pins: {pins} pin shapes of {design_name}, {bare} without metal, {idle} of unconnected ports; {children} cell instances")
if bare or children == 0:
    sys.exit(1)
