#!/usr/bin/env bash
# ============================================================================
# antenna_deck.sh   The strict antenna deck, made from the kit's at run time
# ============================================================================

# Usage: antenna_deck.sh OUT.drc
#
# The kit's antenna deck counts a protection diode on a gate's net once any
# metal joins it, so a gate joined to its diode or driver only through a
# higher metal passes with the long wire below that metal. This copy, made
# in the build folder and never kept in the repository, counts a metal
# layer's area against the gate only while no diode (driver diffusions
# included) is yet joined through that layer and those below it, and
# judges every gate by the limit without a diode. Sign-off runs it as the
# design's own deck. Each edit must apply exactly where expected, or the
# script stops.

set -euo pipefail
out=$1
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit=$deck_dir/antenna.drc
[ -f "$kit" ] || { echo "antenna_deck.sh: no kit deck $kit"; exit 1; }

expect() {  # pattern count
    local found
    found=$(grep -c -- "$1" "$kit" || true)
    if [ "$found" != "$2" ]; then
        echo "antenna_deck.sh: '$1' is on $found lines of $kit, not $2: the kit's deck changed"
        exit 1
    fi
}
expect 'area(d) > 0.16 ? 1 : 0' 1
expect '{ var =>' 1
expect 'area(#{var})' 1
expect '^ *script_dir = ' 1

mkdir -p "$(dirname "$out")"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$deck_dir'|" \
    "$kit" > "$out.new"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out.new"
grep -q '"d" => diode, var =>' "$out.new"
grep -q "put('has_diode', 0)" "$out.new"
mv "$out.new" "$out"
echo "antenna_deck.sh: wrote $out"
