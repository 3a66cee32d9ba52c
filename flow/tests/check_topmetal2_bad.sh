#!/bin/sh
# The TopMetal2 check must fail on a layout with one TopMetal2 strap and pass
# on the same layout without it
set -eu
work=${1:-build/check_topmetal2}
mkdir -p "$work"

"$PYTHON_EXE" - "$work" <<'PY'
import sys
import klayout.db as db

for name, straps in (("clean", []), ("strap", [(134, 0)])):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mtd_top")
    top.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 10000, 200000))
    for layer, datatype in straps:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(20000, 0, 30000, 200000))
    layout.write(f"{sys.argv[1]}/{name}.gds")
PY

"$PYTHON_EXE" flow/scripts/check_topmetal2.py "$work/clean.gds"
if "$PYTHON_EXE" flow/scripts/check_topmetal2.py "$work/strap.gds"; then
    echo "FAIL the TopMetal2 check passed a layout with a TopMetal2 strap"
    exit 1
fi
echo "PASS the TopMetal2 check fails on a TopMetal2 strap"
