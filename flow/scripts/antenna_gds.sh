#!/bin/sh
# Antenna rule on a GDS, with the metal and gates inside the macros, where a
# driver or diode counts only from the metal that joins it. check_antennas
# reads the LEF, which cannot show that, and the kit's antenna deck counts a
# driver that only a higher metal joins. The check runs a copy of the kit's
# deck, made here at run time, in which a net's diffusion clears a layer's
# ratio only where that layer's metal already joins it, and every net is
# judged against the limit without a diode.
# Usage: antenna_gds.sh GDS TOPCELL WORK [THREADS]
set -eu
gds=$(realpath "$1")
top=$2
work=$3
threads=${4:-4}
mkdir -p "$work"
work=$(realpath "$work")

decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$work/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
# Each of the four edits must have taken, or the copy is the kit's deck
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
    if ! grep -qF "$edit" "$deck"; then
        echo "FAIL the deck copy lacks: $edit"
        exit 1
    fi
done

report=$work/antenna.lyrdb
rm -f "$report"
echo "antenna rule on $gds (top cell $top), $threads threads, report $report"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
    > "$work/antenna.log" 2>&1 || { tail -20 "$work/antenna.log"; echo "FAIL klayout stopped"; exit 1; }
"$PYTHON_EXE" "$(dirname "$0")/antenna_report.py" "$report"
