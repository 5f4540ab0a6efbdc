#!/bin/bash
# usage: scripts/antenna_strict.sh GDS OUT [LIMIT]
# Antenna ratios of the final GDS with no credit for a diode that only a
# higher metal joins. The kit's antenna deck counts a net as protected once
# any diffusion joins it anywhere in the stack, so a gate that sees its
# driver only through Metal5 is judged on the relaxed limit from Metal1 up.
# The deck below is the kit's own, changed at run time so that a net counts
# as protected at a layer only where a diode is joined up to that layer.
# Gates over the rule's ratio of 200 are listed; the check fails above LIMIT
# (default 220, the rule's 200 plus 10% for the stricter reading).
set -u
cd "$(dirname "$0")/.."
name=antenna_strict
gds=${1:-}
out=${2:-build/checks/antenna_strict}
limit=${3:-220}
threads=${CHECK_THREADS:-4}

fail() {
    echo "FAIL $name: $1"
    exit 1
}

[ -n "$gds" ] || fail "no GDS given"
[ -f "$gds" ] || fail "$gds does not exist"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "the kit's antenna deck is missing"
command -v klayout > /dev/null || fail "klayout is not installed"
mkdir -p "$out"
out=$(realpath "$out")
gds=$(realpath "$gds")

# the three edits must each change the deck, or the kit's deck has moved
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the diode flag was not found in the kit's deck"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "the ratio evaluation was not found in the kit's deck"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "the ratio expression was not found in the kit's deck"

top=$(python3 scripts/gds_top.py "$gds") || fail "the top cell of $gds cannot be read"
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd threads="$threads" \
    -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1 || fail "klayout stopped (see $out/klayout.log)"
! grep -q "^ERROR" "$out/klayout.log" || fail "klayout reported an error (see $out/klayout.log)"
python3 scripts/antenna_report.py "$out/antenna.lyrdb" "$limit"
