#!/bin/sh
# The floorplan check must reject a spoiled copy of the placed database.
# Usage: check_floorplan_bad.sh DATABASE SCRATCH_DIR
set -e
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$2"
export GOOD_DB="$1"
export BAD_DB="$2/spoiled.odb"
openroad -exit -no_splash "$here/spoil_floorplan.tcl" > "$2/spoil.log" 2>&1

if CHECK_DB="$BAD_DB" openroad -exit -no_splash "$here/../scripts/check_floorplan.tcl" > "$2/check.log" 2>&1; then
    echo "check_floorplan passed the spoiled database"
    exit 1
fi
grep -q "pin s_axis_tvalid is not on the north edge" "$2/check.log"
grep -q "planned MX so that its pins face the channel" "$2/check.log"
grep -q "joint above .* is 0.00 um, planned at least" "$2/check.log"
grep -q "is logic in the channel" "$2/check.log"
grep -q "reaches .* in another channel" "$2/check.log"
echo "check_floorplan rejects the spoiled database:"
grep "FAIL" "$2/check.log"
