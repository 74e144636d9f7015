#!/usr/bin/env bash
# The kit's antenna deck made stricter, on the final GDS: its diode test is
# taken out, so that a driver which only a higher metal joins no longer
# protects a gate (the rule that nets into the SRAM macros and pads break
# while the kit's deck passes them). The deck is written into the build
# folder from the kit's own at run time; nothing of the kit is kept here.
#
#   scripts/antenna_strict.sh GDS OUT_FOLDER [TOP_CELL]
#
# Prints the number of markers of each rule. A missing deck, GDS or report,
# or a report that does not parse, fails.
set -euo pipefail
# Absolute paths: klayout resolves a relative report path from the GDS's
# folder, and a run that wrote its report there lost it (run 6, trial t1)
gds=$(realpath -m "$1")
out=$(realpath -m "$2")
top=${3:-nardoo_chip}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna_strict: no kit deck at $deck_dir/antenna.drc"; exit 1; }
[ -f "$gds" ] || { echo "antenna_strict: no GDS at $gds"; exit 1; }
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# The three edits must all have taken, or the deck is the kit's own
grep -q '"d" => diode' "$out/strict.drc" || { echo "antenna_strict: the diode edit did not apply"; exit 1; }
grep -q 'area(d) > 0.16 ? 0 : area(' "$out/strict.drc" || { echo "antenna_strict: the area edit did not apply"; exit 1; }
rm -f "$out/antenna_final.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna_final.lyrdb" \
  > "$out/antenna_strict.log" 2>&1 || { tail -20 "$out/antenna_strict.log"; exit 1; }
python3 - "$out/antenna_final.lyrdb" <<'PY'
import collections
import sys
import xml.etree.ElementTree as ET
path = sys.argv[1]
root = ET.parse(path).getroot()
items = root.find("items")
if items is None:
    sys.exit(f"antenna_strict: {path} has no items section")
counts = collections.Counter(item.findtext("category", "").strip("'") for item in items.findall("item"))
print(f"antenna_strict: {sum(counts.values())} markers in {path}")
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
PY
