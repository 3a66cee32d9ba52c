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
logs=
# The latency is from tb_ready to the decisions, five cycles in the engine
for spec in sustained:1:5 sustained:2:5 sustained:9:5 sustained:10:4 wrap:3:5 random:4:5 random:5:3 random:6:5 random:7:5 random:8:5 random:11:5 random:12:5; do
  mode=${spec%%:*}
  rest=${spec#*:}
  seed=${rest%%:*}
  latency=${rest#*:}
  case_dir=case_${mode}_${seed}
  python3 "$root/tests/unit/traceback_ref.py" --mode "$mode" --seed "$seed" --latency "$latency" --out "$case_dir" > /dev/null
  ./obj_traceback/traceback_tb +verilator+error+limit+20 +case="$case_dir" > "$case_dir/run.log" 2>&1 || true
  grep -v '^- ' "$case_dir/run.log" | head -20
  grep -q '^PASS' "$case_dir/run.log" || status=1
  logs="$logs $case_dir/run.log"
done

# Some case must fill the decision FIFO to its six entries
peak=$(sed -n 's/^peaks: read FIFO [0-9]*, decision FIFO \([0-9]*\),.*/\1/p' $logs | sort -n | tail -1)
echo "decision FIFO peak over all cases: $peak"
[ "$peak" = 6 ] || status=1
exit $status
