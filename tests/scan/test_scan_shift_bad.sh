#!/bin/sh
# The scan shift check must fail on a copy of the netlist with one chain broken
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-${NETLIST:-$root/build/flow/results/ihp-sg13g2/mtd_top/drive/6_final.v}}
build=${BUILD:-$root/build/scan}/bad
chain=3
mkdir -p "$build"

python3 "$root/tests/scan/scan_netlist.py" "$netlist" --break-chain $chain --copy "$build/broken.v"

if BUILD="$build" "$root/tests/scan/run_scan_shift.sh" "$build/broken.v"; then
  echo "FAIL: the scan shift check passed with chain $chain broken"
  exit 1
fi
if ! grep -q "^FAIL: chain $chain\$" "$build/scan_shift.log"; then
  echo "FAIL: the scan shift check did not name chain $chain alone"
  exit 1
fi
echo "PASS: the scan shift check fails on chain $chain of the broken netlist"
