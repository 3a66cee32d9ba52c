#!/bin/sh
# Engine test over every case file, several seeds each, and the rate run
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit_engine}
seeds=${SEEDS:-8}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
mkdir -p "$build"

for width in 9 10 12; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module engine_tb -GPM_WIDTH="$width" --Mdir "$build/obj_w$width" \
    "$cells" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/rtl/mtd_clock_gate.sv" "$root/rtl/mtd_sram_256x48.sv" "$root/rtl/mtd_sram_256x64.sv" \
    "$root/rtl/mtd_sram_64x64.sv" "$root/rtl/mtd_branch_metric.sv" "$root/rtl/mtd_acs.sv" \
    "$root/rtl/mtd_traceback.sv" "$root/rtl/mtd_reversal.sv" "$root/rtl/mtd_sample_buffer.sv" \
    "$root/rtl/mtd_engine_control.sv" "$root/rtl/mtd_engine.sv" "$root/tests/unit/engine_tb.sv" \
    > "$build/verilator_w$width.log" 2>&1 || { cat "$build/verilator_w$width.log"; exit 1; }
done

# Random gaps, stalls, beats naming another pair and beats past a track end
: > "$build/sim.log"
for case in "$root"/tests/cases/*.txt; do
  width=$(awk '$1 == "config" { print $2; exit }' "$case")
  seed=1
  while [ "$seed" -le "$seeds" ]; do
    "$build/obj_w$width/Vengine_tb" +case="$case" +seed="$seed" \
      +gap=$(( (seed * 37) % 90 )) +stall=$(( (seed * 53) % 80 )) \
      +wrong=$(( (seed % 3) * 5 )) +extra=$(( seed % 2 )) >> "$build/sim.log"
    seed=$((seed + 1))
  done
done

# Sustained rate: back-to-back pairs of 2560 samples, no gaps, no stalls
width=$(awk '$1 == "config" { print $2; exit }' "$root/tests/cases/workload.txt")
"$build/obj_w$width/Vengine_tb" +case="$root/tests/cases/workload.txt" +gap=0 +stall=0 +rate=1 \
  | tee "$build/rate.log"

echo "$(grep -c '^PASS' "$build/sim.log") runs passed, $(grep -c '^FAIL' "$build/sim.log") failed"
grep "^FAIL" "$build/sim.log" || true
! grep -q "^FAIL" "$build/sim.log" "$build/rate.log"
! grep "^rate: pair .* first step" "$build/rate.log" | grep -vq " 2560 cycles"
grep -q "^rate: 0 cycles without a step" "$build/rate.log"
