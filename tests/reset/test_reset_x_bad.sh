#!/bin/bash
# The reset check must fail on a netlist whose port flop has lost its reset
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/results/ihp-sg13g2/mtd_top/base/1_2_yosys.v}
build=${BUILD:-$root/build/resetx}/bad
mkdir -p "$build"

if [ ! -f "$netlist" ]; then
  echo "missing $netlist"
  echo "FAIL"
  exit 1
fi

# The flop names survive the flow, so one edit serves the synthesized, the
# clock-tree and the routed netlist alike.
failures=0
for flop in 'u_ingest.s_axis_tready$' 'u_reg_bridge.reg_ack$'; do
  output=${flop#*.}
  output=${output%\$}
  copy=$build/${output}_no_reset.v

  # copy with RESET_B tied high
  if ! python3 - "$netlist" "$copy" "$flop" <<'EOF'
import re
import sys

source, target, flop = sys.argv[1:]
text = open(source).read()
start = text.find("\\" + flop)
if start < 0:
    sys.exit(f"no flop {flop} in {source}")
end = text.index(";", start)
instance, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
if count != 1:
    sys.exit(f"flop {flop} has {count} RESET_B pins")
open(target, "w").write(text[:start] + instance + text[end:])
EOF
  then
    echo "could not break the reset of $output"
    failures=$((failures + 1))
    continue
  fi

  BUILD=$build "$root/tests/reset/run_reset_x.sh" "$copy" > "$build/$output.log" 2>&1
  status=$?
  grep -A4 "^output " "$build/$output.log"

  # Only a failure on the broken output counts, not one of another cause.
  unknown=$(awk -v name="$output" '$1 == name { print $(NF-3) }' "$build/$output.log")
  if [ $status -ne 0 ] && [ "${unknown:-0}" -gt 0 ]; then
    echo "$output without reset: check fails as it must ($unknown unknown samples)"
  else
    echo "$output without reset: check did not fail (status $status)"
    failures=$((failures + 1))
  fi
  echo
done

if [ $failures -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
