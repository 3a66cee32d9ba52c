#!/bin/bash
# The database comparison on a good pair and on a copy with one flop moved
# Usage: eco/test_compare_bad.sh BASE.odb CHANGED.odb WORK_FOLDER
set -u
base=$1
changed=$2
work=$3
mkdir -p "$work"
here=$(cd "$(dirname "$0")" && pwd)

COMPARE_BASE=$base COMPARE_CHANGED=$changed \
  openroad -exit -no_splash "$here/compare_databases.tcl" > "$work/good.log" 2>&1
good=$?

# One flop moved by one site
cat > "$work/spoil.tcl" <<'EOF'
read_db $::env(SPOIL_IN)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
puts "moved [$inst getName]"
write_db $::env(SPOIL_OUT)
EOF
SPOIL_IN=$changed SPOIL_OUT=$work/spoiled.odb \
  openroad -exit -no_splash "$work/spoil.tcl" > "$work/spoil.log" 2>&1 || { echo "FAIL: could not spoil $changed"; exit 1; }
flop=$(sed -n 's/^moved //p' "$work/spoil.log")

COMPARE_BASE=$base COMPARE_CHANGED=$work/spoiled.odb \
  openroad -exit -no_splash "$here/compare_databases.tcl" > "$work/bad.log" 2>&1
bad=$?
rm -f "$work/spoiled.odb"

passed=0
failed=0
if [ $good -eq 0 ] && grep -q "^COMPARE PASS" "$work/good.log"; then
  passed=$((passed + 1))
else
  echo "FAIL: the comparison fails on the good pair (see $work/good.log)"
  failed=$((failed + 1))
fi
if [ $bad -ne 0 ] && grep -qF "FAIL register $flop was" "$work/bad.log"; then
  passed=$((passed + 1))
else
  echo "FAIL: the comparison misses the moved flop $flop (see $work/bad.log)"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
