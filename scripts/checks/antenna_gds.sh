#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: antenna_gds.sh GDS TOP WORK" >&2
  exit 2
fi
gds=$1
top=$2
work=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() {
  echo "antenna_gds FAIL $*"
  exit 1
}
[ -f "$gds" ] || fail "no GDS $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
mkdir -p "$work"
# Absolute paths: klayout's DRC takes a relative report path from the input's
# folder.
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$work/antenna.lyrdb"

# STRICT DECK
# The kit's deck clears a gate once any diode or driver joins its net on any
# metal, which passes the nets into an SRAM whose driver only a higher metal
# joins. This copy counts each layer's metal unless a diode is joined by that
# layer or below, as the layers are made. It is written at run time from the
# kit's deck, and every edit must find its text.
for text in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' 'script_dir = '; do
  grep -qF -- "$text" "$deck_dir/antenna.drc" || fail "the kit's antenna deck no longer holds '$text'"
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"

klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
  -rd threads="${CHECK_THREADS:-4}" > "$work/klayout.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "klayout stopped (exit $status), see $work/klayout.log"
[ -s "$work/antenna.lyrdb" ] || fail "klayout wrote no report, see $work/klayout.log"

# VERDICT
# A metal ratio up to 220 may stand against the limit of 200, since the deck
# counts no driver, only diodes; every other rule is taken at its limit.
python3 - "$work/antenna.lyrdb" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as ElementTree

ALLOWED = 220.0
LAYERS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

root = ElementTree.parse(sys.argv[1]).getroot()
limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    match = re.search(r"(\d+(?:\.\d+)?)\.?$", category.findtext("description") or "")
    if name and match:
        limits[name] = float(match.group(1))

# Worst cumulative metal ratio of each gate, and every other item as it is
gates = {}
others = []
for item in root.iter("item"):
    category = item.findtext("category").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon")), "")
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)_ratio\] float: (\S+)", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    place = item.findtext("cell") + " " + polygon
    match = re.match(r"Ant\.b_(\w+)$", category)
    if not match or match.group(1) not in NAMES:
        others.append("%s at %s" % (category, place))
        continue
    depth = NAMES.index(match.group(1)) + 1
    ratio = sum(ratios.get(layer, 0.0) for layer in LAYERS[:depth])
    if place not in gates or ratio > gates[place][0]:
        gates[place] = (ratio, match.group(1), limits.get(category, 0.0))

over = sorted(((ratio, layer, limit, place) for place, (ratio, layer, limit) in gates.items()), reverse=True)
failing = [entry for entry in over if entry[0] > ALLOWED]
for ratio, layer, limit, place in over:
    verdict = "over 220" if ratio > ALLOWED else "stands"
    print("  %-9s %8.1f against %.0f, %s: %s" % (layer, ratio, limit, verdict, place))
for text in others:
    print("  %s" % text)
if failing or others:
    print("antenna_gds FAIL %d gates over a metal ratio of 220, %d over 200, %d items of other rules"
          % (len(failing), len(over), len(others)))
    sys.exit(1)
print("antenna_gds PASS no gate over a metal ratio of 220, %d over 200, no item of other rules" % len(over))
PYTHON
