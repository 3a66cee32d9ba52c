"""Reads the report of flow/scripts/antenna_gds.sh and fails on any marker.
Each marker is a gate; the cumulative metal ratios are its values. Prints
each gate once, at its lowest failing layer, with that layer's ratio.
Usage: antenna_report.py REPORT.lyrdb"""

import re
import sys
import xml.etree.ElementTree as ET

# The deck's name for the cumulative ratio of each metal's rule
METAL_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
LAYER_ORDER = list(METAL_RATIO)

root = ET.parse(sys.argv[1]).getroot()
categories = [c.findtext("name") for c in root.iter("category")]
if not any(name and name.startswith("Ant.b_") for name in categories):
    print(f"FAIL {sys.argv[1]} has no Ant.b category: not the antenna deck's report")
    sys.exit(1)

counts = {}
gates = {}
for item in root.find("items").iter("item"):
    category = item.findtext("category").strip("'")
    counts[category] = counts.get(category, 0) + 1
    polygon = None
    ratios = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon: "):
            polygon = text[len("polygon: "):]
        else:
            found = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
    if polygon is None:
        print(f"FAIL a marker of {category} has no polygon")
        sys.exit(1)
    points = [tuple(map(float, p.split(","))) for p in polygon.strip("()").split(";")]
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
    ratio = ratios.get(METAL_RATIO.get(layer, ""), float("nan"))
    rank = LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)
    key = (round(x, 3), round(y, 3))
    if key not in gates or rank < gates[key][0]:
        gates[key] = (rank, category, ratio)

for category in sorted(counts):
    print(f"{counts[category]:6d} markers of {category}")
for (x, y), (rank, category, ratio) in sorted(gates.items(), key=lambda g: -g[1][2] if g[1][2] == g[1][2] else 0):
    print(f"FAIL gate at ({x:.3f}, {y:.3f}) um: {category}, ratio {ratio:.1f}")
if gates:
    print(f"FAIL {len(gates)} gates over the antenna rule")
    sys.exit(1)
print("PASS no gate over the antenna rule")
