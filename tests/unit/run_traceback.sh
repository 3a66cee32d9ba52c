#!/bin/sh
# Builds the traceback unit testbench and runs it on generated cases
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit_tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module traceback_tb -Mdir obj_traceback -o traceback_tb \
  "$root/tests/unit/traceback_tb.sv" \
  "$root/rtl/mtd_traceback.sv" "$root/rtl/mtd_reversal.sv" \
  "$root/rtl/mtd_sram_256x64.sv" "$root/rtl/mtd_sram_64x64.sv" "$root/rtl/mtd_clock_gate.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" > build.log 2>&1 || { tail -40 build.log; exit 1; }

status=0
for spec in sustained:1:12 sustained:2:7 sustained:9:12 sustained:10:4 wrap:3:12 random:4:12 random:5:3 random:6:12 random:7:9 random:8:12 random:11:12 random:12:5; do
  mode=${spec%%:*}
  rest=${spec#*:}
  seed=${rest%%:*}
  latency=${rest#*:}
  case_dir=case_${mode}_${seed}
  python3 "$root/tests/unit/traceback_ref.py" --mode "$mode" --seed "$seed" --latency "$latency" --out "$case_dir" > /dev/null
  ./obj_traceback/traceback_tb +verilator+error+limit+20 +case="$case_dir" > "$case_dir/run.log" 2>&1 || true
  grep -v '^- ' "$case_dir/run.log" | head -20
  grep -q '^PASS' "$case_dir/run.log" || status=1
done
exit $status
