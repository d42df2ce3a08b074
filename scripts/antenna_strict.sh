#!/usr/bin/env bash
# The kit's antenna deck made stricter, on a level's GDS
#
# The kit's antenna.drc takes a net as protected when any diode joins it,
# even one that only a higher metal reaches, so it passes most nets that
# cross a hardened partition's edge, whose abstract gives no antenna values.
# This copy (made in the output folder, never committed) judges each metal
# and via layer of a net without its diode area only where no diode of
# more than 0.16 um2 joins the net up to that layer. It is the copy that the
# sign-off command's own notes give for IHP SG13G2 ('signoff help closing').
#
# usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR [ALLOWED_RATIO]
# Fails when the deck cannot run, when its report is missing or unreadable,
# or when a marker's ratio exceeds ALLOWED_RATIO (default 220, against the
# rule's 200, as those notes allow) or carries no ratio at all.
set -euo pipefail

gds=${1:?GDS}
top=${2:?top cell}
out=${3:?output folder}
allowed=${4:-220}

deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna_strict: FAIL (no kit deck at $deck_dir/antenna.drc)"; exit 1; }
[ -f "$gds" ] || { echo "antenna_strict: FAIL (no GDS at $gds)"; exit 1; }
mkdir -p "$out"
# klayout reads a relative report path from the GDS's folder
out=$(cd "$out" && pwd)
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each of the three edits must have taken, or the copy is the kit's own deck
for pattern in "\"d\" => diode, var =>" "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
  grep -qF -- "$pattern" "$out/strict.drc" || { echo "antenna_strict: FAIL (deck edit missing: $pattern)"; exit 1; }
done
if grep -qF "area(d) > 0.16 ? 1 : 0" "$out/strict.drc"; then
  echo "antenna_strict: FAIL (deck edit missing: the diode flag is still set)"
  exit 1
fi

rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; echo "antenna_strict: FAIL (klayout stopped)"; exit 1; }

"$PYTHON_EXE" - "$out/antenna.lyrdb" "$allowed" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET

path, allowed = sys.argv[1], float(sys.argv[2])
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"antenna_strict: FAIL (report {path} unreadable: {error})")
    sys.exit(1)
if root.find("categories") is None or root.find("items") is None:
    print(f"antenna_strict: FAIL (report {path} has no categories or items)")
    sys.exit(1)
# An Ant.b marker (metal, no diode) is judged by its net's cumulative metal
# ratio up to the category's layer, against the allowance; a marker of any
# other category (poly, contact, vias, or a net with a diode) fails outright.
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
metal_tags = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
counts = {}
over = []
worst = 0.0
for item in root.find("items"):
    category = (item.findtext("category") or "").strip("'")
    values = {}
    for value in item.iter("value"):
        match = re.match(r"\[#(\w+)\] float: ([0-9.eE+-]+)$", (value.text or "").strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    counts[category] = counts.get(category, 0) + 1
    layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
    if layer not in metals or not all(tag in values for tag in metal_tags):
        over.append((category, max(values.values()) if values else None))
        continue
    ratio = sum(values[tag] for tag in metal_tags[:metals.index(layer) + 1])
    worst = max(worst, ratio)
    if ratio > allowed:
        over.append((category, ratio))
total = sum(counts.values())
for category, count in sorted(counts.items()):
    print(f"  {category}: {count} markers")
for category, ratio in over[:20]:
    print(f"  over: {category} ratio {ratio if ratio is not None else 'unreadable'}")
print(f"antenna_strict: {total} markers, worst cumulative metal ratio {worst:.1f}, {len(over)} failing "
      f"(Ant.b over {allowed:g}, or another rule)")
if over:
    print("antenna_strict: FAIL")
    sys.exit(1)
print("antenna_strict: PASS")
EOF
