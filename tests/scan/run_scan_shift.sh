#!/bin/sh
# Scan shift simulation of the mtd_top netlist through all eight chains
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-${NETLIST:-$root/build/flow/results/ihp-sg13g2/mtd_top/drive/6_final.v}}
build=${BUILD:-$root/build/scan}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

if [ -z "$PDK_ROOT" ] || [ ! -f "$netlist" ]; then
  echo "FAIL: PDK_ROOT must be set and the netlist $netlist must exist"
  exit 1
fi

# Flop outputs delayed
# The kit's cell models have no delays. In a netlist with a clock tree, a flop
# early in the tree then updates before the next flop of its chain samples it,
# and the chains come out short. We simulate a copy with 100 ps on every flop
# output.
sed 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.1 (Q, int_fwire_IQ);/' \
  "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_delayed.v"
if ! grep -q "buf #0.1 (Q" "$build/sg13g2_stdcell_delayed.v"; then
  echo "FAIL: no flop output found in $cells/sg13g2_stdcell.v"
  exit 1
fi

# Flop counts of the netlist
counts=$(python3 "$root/tests/scan/scan_netlist.py" "$netlist")

# Compile and shift
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$build/scan_shift.vvp" \
  "$root/tests/scan/scan_shift_tb.v" "$netlist" \
  "$cells/sg13g2_udp.v" "$build/sg13g2_stdcell_delayed.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  > "$build/iverilog.log" 2>&1 || { grep -v "sorry: ifnone" "$build/iverilog.log"; exit 1; }
echo "netlist $netlist, $counts"
timeout "${TIME_LIMIT:-1200}" vvp -n "$build/scan_shift.vvp" $counts > "$build/scan_shift.log" 2>&1 || true
cat "$build/scan_shift.log"
echo "$(( $(date +%s) - start )) s"
grep -q "^PASS" "$build/scan_shift.log"
