#!/bin/bash
# Strict antenna check of a GDS
#
# The kit's antenna deck counts a gate as protected when any diffusion is on
# its net, however high the metal that joins them, and OpenROAD's
# check_antennas does not see the metal and gates inside the SRAM macros. This
# check runs a copy of the kit's deck, made at run time in the output folder,
# in which a driver's or diode's diffusion protects a gate only on the metal
# layers from the one that joins it upward: every gate is held to the ratio
# without a protection diode (Ant.b, 200 on each cumulative metal), with the
# ratio read as zero on each layer where a diffusion of more than 0.16 um2 is
# joined. scripts/antenna_report.py then reads the report.
#
# Usage: scripts/antenna_check.sh GDS TOP [OUT_DIR]
# ANTENNA_THREADS sets klayout's threads (default 4).
set -eo pipefail
gds=$1
top=$2
out=${3:-build/antenna}
threads=${ANTENNA_THREADS:-4}
python=${PYTHON_EXE:-python3}
if [ -z "$gds" ] || [ -z "$top" ]; then
    echo "usage: $0 GDS TOP [OUT_DIR]"
    exit 2
fi
if [ ! -s "$gds" ]; then
    echo "antenna_check: no GDS at $gds"
    exit 1
fi
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ ! -s "$deck_dir/antenna.drc" ]; then
    echo "antenna_check: no antenna deck at $deck_dir"
    exit 1
fi
mkdir -p "$out"
# the deck writes its report relative to the GDS's folder: pass full paths
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/antenna.log" "$out/antenna_report.txt"

# the strict copy: no gate counts as diode-protected as a whole (has_diode 0),
# every layer's ratio sees the diffusions joined up to that layer, and the
# deck's own folder stays the kit's, for its rule values
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each of the three edits must have taken
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
    if ! grep -qF "$pattern" "$out/strict.drc"; then
        echo "antenna_check: the deck copy lacks '$pattern': the kit's deck has changed"
        exit 1
    fi
done

echo "antenna_check: $gds ($top), $threads threads, started $(date -u '+%H:%M UTC')"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/antenna.log" 2>&1 || {
    tail -20 "$out/antenna.log"
    echo "antenna_check: klayout failed"
    exit 1
}
echo "antenna_check: deck ran in $(($(date +%s) - start)) s"
# klayout ends with status 0 after some errors, such as a report it could not write
if grep -q '^ERROR' "$out/antenna.log"; then
    grep '^ERROR' "$out/antenna.log" | head -5
    echo "antenna_check: klayout reported an error"
    exit 1
fi
"$python" "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "$out/antenna.log" | tee "$out/antenna_report.txt"
