#!/bin/bash
# usage: scripts/antenna_strict.sh GDS TOPCELL WORKDIR
#
# Antenna ratio of every net in a GDS, read by a stricter copy of the kit's antenna deck that this script
# writes into WORKDIR at run time (the kit's file is read, never copied into the repository). The kit's deck
# lets a net pass on a diode that only a higher metal joins; the copy counts a diode only where the layer
# being judged already joins it. Sign-off's own antenna check reads the routed database, where the
# partition's abstract carries no gate area, so nets into the partitions' inputs are judged only here.
#
# Prints one line per rule with its count of gate shapes, and ANTENNA_STRICT PASS or FAIL. Fails on
# any item, on a missing tool, deck, input or report, and on a report that cannot be read.
set -u -o pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL WORKDIR" >&2
  exit 2
fi
gds=$1 top=$2 work=$3
deck_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() { echo "antenna_strict: $*"; echo "ANTENNA_STRICT FAIL"; exit 1; }
command -v klayout >/dev/null || fail "klayout not found"
[ -f "$deck_dir/antenna.drc" ] || fail "the kit's antenna deck is missing ($deck_dir/antenna.drc)"
[ -f "$gds" ] || fail "no GDS at $gds"
mkdir -p "$work" || fail "cannot make $work"
# klayout reads the report path relative to the input's folder, so both go absolute
gds=$(realpath "$gds") work=$(realpath "$work")
deck=$work/antenna_strict.drc
report=$work/antenna_strict.lyrdb
rm -f "$report"

# the three edits; each must match once, or the kit's deck has changed and the copy would not be stricter
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck" || fail "cannot write $deck"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  [ "$(grep -cF "$pattern" "$deck")" -eq 1 ] || fail "the deck edit did not take: $pattern"
done

klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" > "$work/antenna_strict.log" 2>&1 ||
  fail "klayout stopped (log in $work/antenna_strict.log)"
[ -s "$report" ] || fail "no report written"

python3 - "$report" <<'EOF' || exit 1
import sys
import xml.etree.ElementTree as ET
try:
    root = ET.parse(sys.argv[1]).getroot()
except ET.ParseError as error:
    print(f"antenna_strict: report cannot be read: {error}")
    print("ANTENNA_STRICT FAIL")
    sys.exit(1)
items = root.find("items")
if items is None:
    print("antenna_strict: the report has no items section")
    print("ANTENNA_STRICT FAIL")
    sys.exit(1)
count = {}
for item in items.findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    count[rule] = count.get(rule, 0) + 1
for rule in sorted(count):
    print(f"{rule:30s} {count[rule]:6d} items")
total = sum(count.values())
print(f"FIGURE antenna_strict_items {total}")
print("ANTENNA_STRICT " + ("PASS" if total == 0 else "FAIL"))
sys.exit(0 if total == 0 else 1)
EOF
