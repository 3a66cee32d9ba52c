#!/bin/bash
# Four-state reset check of mtd_top in Icarus Verilog: run_reset_x.sh [netlist.v | rtl] [plusargs]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/mtd_top/base
design=${1:-$results/1_2_yosys.v}
shift || true

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  echo "FAIL"
  exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"

# The RTL does not compile in Icarus 13, which rejects the unpacked array
# localparam THRESHOLD of mtd_branch_metric.sv. We keep "rtl" for a later
# Icarus, and until then it fails at the compile step.
if [ "$design" = rtl ]; then
  name=rtl
  sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json" "$root")
else
  name=$(basename "$design" .v)
  sources=$design
fi

build=${BUILD:-$root/build/resetx}/$name
mkdir -p "$build"

for file in $models $sources; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "FAIL"
    exit 1
  fi
done

# compile
# The kit's cell models draw a "sorry" for every ifnone path, which Icarus
# ignores without the specify blocks, so we keep those lines out of the view.
start=$(date +%s)
if ! iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb $models $sources \
    "$root/tests/reset/reset_x_tb.v" > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | tail -20
  echo "compile of $name failed, log in $build/compile.log"
  echo "FAIL"
  exit 1
fi

# simulate
status=0
timeout "${TIME_LIMIT:-1200}" vvp -n "$build/reset_x.vvp" "$@" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
echo "$name: $(( $(date +%s) - start )) s"

if [ $status -ne 0 ]; then
  echo "simulation of $name ended with status $status"
  echo "FAIL"
  exit 1
fi
if ! grep -q "^PASS$" "$build/sim.log"; then
  grep -q "^FAIL$" "$build/sim.log" || echo "FAIL"
  exit 1
fi
