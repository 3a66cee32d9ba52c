#!/bin/sh
# Unit tests of the register port (bridge and bank) and of the stream ports (ingest and output)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit_top}
cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module register_port_tb --Mdir "$build/obj_register_port" \
  "$cells" "$root/rtl/mtd_clock_gate.sv" "$root/rtl/mtd_sync.sv" "$root/rtl/mtd_reset_sync.sv" \
  "$root/rtl/mtd_reg_bridge.sv" "$root/rtl/mtd_regbank.sv" "$root/tests/unit/register_port_tb.sv" \
  > "$build/verilator_register_port.log" 2>&1 \
  || { cat "$build/verilator_register_port.log"; exit 1; }

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module stream_tb --Mdir "$build/obj_stream" \
  "$root/rtl/mtd_reset_sync.sv" "$root/rtl/mtd_ingest.sv" "$root/rtl/mtd_output.sv" \
  "$root/tests/unit/stream_tb.sv" \
  > "$build/verilator_stream.log" 2>&1 \
  || { cat "$build/verilator_stream.log"; exit 1; }

for seed in $seeds; do
  "$build/obj_register_port/Vregister_port_tb" +seed="$seed" | tee "$build/register_port_$seed.log"
  grep -q "^PASS" "$build/register_port_$seed.log"
  "$build/obj_stream/Vstream_tb" +seed="$seed" | tee "$build/stream_$seed.log"
  grep -q "^PASS" "$build/stream_$seed.log"
done
