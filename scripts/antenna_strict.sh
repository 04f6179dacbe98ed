#!/usr/bin/env bash
# usage: scripts/antenna_strict.sh GDS TOPCELL OUTPUT_DIR
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTPUT_DIR" >&2
  exit 2
fi
gds=$1
topcell=$2
output=$3

fail() {
  echo "antenna_strict: FAIL, $1" >&2
  exit 1
}

decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "the kit's antenna deck is missing ($decks/antenna.drc)"
[ -f "$gds" ] || fail "missing GDS $gds"
command -v klayout > /dev/null || fail "klayout is not installed"
mkdir -p "$output" || fail "cannot create $output"
# the deck writes its report relative to the GDS's folder
output=$(cd "$output" && pwd) || fail "cannot enter $output"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# The kit's deck takes a net as protected when a diode or driver joins it on
# any layer, so a gate inside a partition whose driver the top joins only
# on a higher metal passes. This copy counts a diode only where it is
# joined at or below the layer being judged.
deck=$output/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck" || fail "cannot write $deck"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
  grep -qF "$edit" "$deck" || fail "the kit's antenna deck has changed: the edit '$edit' did not apply"
done

report=$output/antenna.lyrdb
rm -f "$report"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" -rd threads=2 \
  > "$output/antenna.log" 2>&1 || fail "klayout stopped, see $output/antenna.log"
[ -s "$report" ] || fail "no report written, see $output/antenna.log"

python3 - "$report" "$output/violations.txt" <<'EOF' || exit 1
import re
import sys
import xml.etree.ElementTree as ElementTree

report, listing = sys.argv[1], sys.argv[2]
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    print(f"antenna_strict: FAIL, {report} cannot be read ({error})")
    sys.exit(1)
if root.find("categories") is None or root.find("items") is None:
    print(f"antenna_strict: FAIL, {report} has no categories or items")
    sys.exit(1)

rows = []
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if value.startswith("polygon")), "")
    points = re.findall(r"([-\d.]+),([-\d.]+)", shape)
    if not points:
        print(f"antenna_strict: FAIL, an item of {category} has no shape")
        sys.exit(1)
    x = sum(float(px) for px, _ in points) / len(points)
    y = sum(float(py) for _, py in points) / len(points)
    layer = category.split("_", 1)[-1].lower()
    cumulative = [float(number) for name, number in
                  (re.match(r"\[#(\w+)\] float: (\S+)", value).groups()
                   for value in values if value.startswith("[#"))
                  if name.startswith("sum_")]
    ratio = max(cumulative) if cumulative else float("nan")
    rows.append((category, x, y, ratio))

with open(listing, "w") as out:
    for category, x, y, ratio in sorted(rows, key=lambda row: -row[3]):
        out.write(f"{category} gate at ({x:.2f}, {y:.2f}) cumulative ratio {ratio:.0f}\n")

gates = {(round(x, 1), round(y, 1)) for _, x, y, _ in rows}
if rows:
    worst = max(rows, key=lambda row: row[3])
    print(f"antenna_strict: FAIL, {len(rows)} items on {len(gates)} gate shapes; worst {worst[0]} "
          f"at ({worst[1]:.2f}, {worst[2]:.2f}), ratio {worst[3]:.0f}; listed in {listing}")
    sys.exit(1)
print("antenna_strict: PASS, no gate over the kit's ratios")
EOF
