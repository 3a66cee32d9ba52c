#!/bin/sh
# Unit test of mtd_branch_metric and mtd_acs at PM_WIDTH 9, 10 and 12
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit_acs}
cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

for width in 9 10 12; do
  python3 "$root/tests/unit/acs_reference.py" --pm-width "$width" --out "$build/w$width"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module acs_tb -GPM_WIDTH="$width" --Mdir "$build/obj_w$width" \
    "$cells" "$root/rtl/mtd_clock_gate.sv" "$root/rtl/mtd_branch_metric.sv" \
    "$root/rtl/mtd_acs.sv" "$root/tests/unit/acs_tb.sv" > "$build/verilator_w$width.log" 2>&1 \
    || { cat "$build/verilator_w$width.log"; exit 1; }
  "$build/obj_w$width/Vacs_tb" +data="$build/w$width" | tee "$build/sim_w$width.log"
  grep -q "^PASS" "$build/sim_w$width.log"
done
