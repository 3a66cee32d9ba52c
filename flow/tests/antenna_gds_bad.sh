#!/bin/sh
# The GDS antenna check on three gates, each with 40 um2 of Metal2 over
# 0.078 um2 of gate: one with no diffusion, one joined to a diffusion on
# Metal1, one joined to it only through Metal3. It must fail on the first and
# third alone, at a Metal2 ratio of 1027.
set -eu
work=${1:-build/antenna_gds_bad}
mkdir -p "$work"

"$PYTHON_EXE" - "$work" <<'PY'
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_test")
layers = {name: layout.layer(*pair) for name, pair in dict(
    activ=(1, 0), poly=(5, 0), cont=(6, 0), m1=(8, 0), v1=(19, 0), m2=(10, 0), v2=(29, 0), m3=(30, 0)).items()}

def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

def gate(x0, diffusion):
    box("activ", x0, 0, x0 + 1.0, 0.6)
    box("poly", x0 + 0.435, -0.2, x0 + 0.565, 1.6)
    box("poly", x0 + 0.3, 1.2, x0 + 0.7, 1.6)
    box("cont", x0 + 0.42, 1.32, x0 + 0.58, 1.48)
    box("m1", x0 + 0.3, 1.25, x0 + 0.7, 1.55)
    box("v1", x0 + 0.41, 1.31, x0 + 0.59, 1.49)
    box("m2", x0 + 0.3, 1.25, x0 + 0.7, 201.25)
    if diffusion:
        box("activ", x0 + 2, 2, x0 + 4, 4)
        box("cont", x0 + 2.9, 2.9, x0 + 3.06, 3.06)
    if diffusion == "m1":
        box("m1", x0 + 0.3, 1.25, x0 + 3.2, 3.2)
    elif diffusion == "m3":
        box("m1", x0 + 2.8, 2.8, x0 + 3.2, 3.2)
        box("v1", x0 + 2.91, 2.91, x0 + 3.09, 3.09)
        box("m2", x0 + 2.8, 2.8, x0 + 3.2, 3.2)
        box("v2", x0 + 2.91, 2.91, x0 + 3.09, 3.09)
        box("m3", x0 + 0.3, 2.8, x0 + 3.2, 3.2)
        box("v2", x0 + 0.41, 2.91, x0 + 0.59, 3.09)

gate(0, None)
gate(20, "m1")
gate(40, "m3")
layout.write(f"{sys.argv[1]}/antenna_test.gds")
PY

if flow/scripts/antenna_gds.sh "$work/antenna_test.gds" antenna_test "$work" 2 > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "FAIL the GDS antenna check passed three gates of which two break the rule"
    exit 1
fi
cat "$work/check.log"
grep -q 'FAIL 2 gates over the antenna rule' "$work/check.log"
grep -q 'FAIL gate at (0.500, 0.300) um: Ant.b_Metal2, ratio 1027.2' "$work/check.log"
grep -q 'FAIL gate at (40.500, 0.300) um: Ant.b_Metal2, ratio 1027.2' "$work/check.log"
echo "PASS the GDS antenna check fails on the gate with no diffusion and on the one that only Metal3 joins to its diffusion"
