"""Fails when the GDS has any shape on TopMetal2 or TopVia2, which belong to
the chip's top level. Usage: check_topmetal2.py GDS"""

import sys

import klayout.db as db

TOP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

# Shapes of every datatype, through the whole hierarchy
found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in TOP_LAYERS:
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        found[f"{TOP_LAYERS[info.layer]} {info.layer}/{info.datatype}"] = count

print(f"{sys.argv[1]}: top cell {top.name}")
for name, count in sorted(found.items()):
    print(f"FAIL {count} shapes on {name}")
if found:
    sys.exit(1)
print("PASS no shape on TopMetal2 or TopVia2")
