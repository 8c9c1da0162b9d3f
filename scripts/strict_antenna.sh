#!/bin/bash
set -eu
gds=$1
top=$2
threads=${3:-4}
out=$(cd "$(dirname "$0")/.." && pwd)/build/antenna
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"

# the kit's deck counts a diode or driver joined on any metal; this copy counts it
# only from the metal that joins it, and has_diode stays 0 so every gate is held to Ant.b and Ant.d
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$kit'|" "$kit/antenna.drc" >"$out/strict.drc"
for text in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$kit'"; do
    grep -qF "$text" "$out/strict.drc" || { echo "ANTENNA FAIL: the kit's antenna deck no longer takes the edit \"$text\""; exit 1; }
done

test -s "$gds" || { echo "ANTENNA FAIL: $gds is missing"; exit 1; }
name=$(basename "$gds" .gds)
rm -f "$out/$name.lyrdb"
status=0
timeout 3h klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/$name.lyrdb" \
    -rd threads="$threads" >"$out/$name.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
    tail -5 "$out/$name.log"
    [ $status -eq 124 ] && echo "ANTENNA FAIL: klayout ran past 3 h" || echo "ANTENNA FAIL: klayout exited with $status"
    exit 1
fi

python3 - "$out/$name.lyrdb" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as ET

try:
    report = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit("ANTENNA FAIL: no readable report (%s)" % error)
top = report.findtext("top-cell")
rules = {rule.findtext("name"): rule.findtext("description") for rule in report.findall("categories/category")}
if not rules:
    sys.exit("ANTENNA FAIL: the report has no rule categories, so the deck did not run")

# the deck writes every cumulative ratio on the gate it flags; Ant.b_Metal3 is judged on sum_m1_m3
def ratio_name(rule):
    kind, layer = rule[4], rule[6:]
    short = layer.replace("TopMetal", "tm").replace("TopVia", "tv").replace("Metal", "m").replace("Via", "v")
    first = "m1" if kind in "be" else "v1"
    return {"m1": "m1_ratio", "v1": "sum_v1"}.get(short, "sum_%s_%s" % (first, short))

failed = 0
for item in report.findall("items/item"):
    rule = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.findall("values/value")]
    ratios = dict(re.fullmatch(r"\[#(\w+)\] float: (\S+)", value).groups() for value in values if value.startswith("[#"))
    points = [(float(x), float(y)) for value in values if not value.startswith("[#")
              for x, y in re.findall(r"(-?[\d.]+(?:e[-+]?\d+)?),(-?[\d.]+(?:e[-+]?\d+)?)", value)]
    if rule not in rules or not points:
        sys.exit("ANTENNA FAIL: unparsed report item %s %s" % (rule, values))
    xs, ys = zip(*points)
    line = "antenna: %s at (%.3f, %.3f)" % (rule, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    if item.findtext("cell") != top:
        line += " in cell %s" % item.findtext("cell")
    if re.fullmatch(r"Ant\.[bdef]_\w+", rule):
        line += " ratio %s, limit %s" % (ratios.get(ratio_name(rule), "missing"), re.findall(r"[\d.]*\d", rules[rule])[-1])
    print(line)
    failed += 1

print("%d rules checked, %d violations" % (len(rules), failed))
print("ANTENNA FAIL" if failed else "ANTENNA PASS")
sys.exit(1 if failed else 0)
PYTHON
