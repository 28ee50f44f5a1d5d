#!/usr/bin/env bash
# ANTENNAS ON THE GDS, SRAMS INCLUDED
# The kit's antenna deck counts a net protected by any diode or driver on it, even one that only a higher metal
# joins, and sign-off's antenna check knows of an SRAM only what its LEF states. This run reads the GDS with
# the SRAMs' own layout and counts a layer's metal only while no diode (a driver's diffusion counts as one)
# is joined to the gates through that layer or those below it. The deck is a run-time copy of the kit's
# antenna.drc with three edits, each of which must apply. It fails on any item of the cumulative metal rules
# (Ant.b, ratio 200) and on any other item of the deck.
#   antenna_strict.sh GDS TOPCELL OUT_DIR
set -euo pipefail
gds=$1; top=$2; out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "ANTENNA FAIL: no GDS $gds"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "ANTENNA FAIL: no antenna.drc in the kit"; exit 1; }
command -v klayout > /dev/null || { echo "ANTENNA FAIL: no klayout"; exit 1; }
mkdir -p "$out"
# klayout takes the report path relative to its own folder, so paths are made absolute.
gds=$(realpath "$gds"); out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/klayout.log"
deck=$out/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
# Each edit must have applied once: no diode flag, the diode layer handed to every layer's ratio, and each
# layer's area counted only without a joined diode.
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    count=$(grep -c -F "$pattern" "$deck" || true)
    [ "$count" = 1 ] || { echo "ANTENNA FAIL: the deck edit '$pattern' applied $count times"; exit 1; }
done
threads=${ANTENNA_THREADS:-4}
start=$(date +%s)
if ! timeout 7200 klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
        -rd threads="$threads" > "$out/klayout.log" 2>&1; then
    tail -n 20 "$out/klayout.log"; echo "ANTENNA FAIL: klayout stopped"; exit 1
fi
echo "ANTENNA run took $(( $(date +%s) - start )) s on $threads threads"
$PYTHON_EXE - "$out/antenna.lyrdb" <<'PY'
import re
import sys
import xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
categories = [c.findtext("name") for c in root.iter("category")]
needed = ["Ant.a", "Ant.c"] + ["Ant.b_" + m for m in
          ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
missing = [n for n in needed if n not in categories]
if missing:
    print("ANTENNA FAIL: the report lacks the rules " + " ".join(missing))
    sys.exit(1)
items = root.find("items")
found = {}
for item in ([] if items is None else items.findall("item")):
    category = item.findtext("category").strip("'")
    values = [v.text or "" for v in item.iter("value")]
    found.setdefault(category, []).append(values)
# An item is a gate polygon with the deck's ratios as properties: the cumulative one of its rule is printed,
# and the largest single layer.
sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
def describe(category, values):
    props = {}
    shape = ""
    for v in values:
        m = re.match(r"\[#(\w+)\] float: (\S+)", v)
        if m:
            props[m.group(1)] = float(m.group(2))
        elif v.startswith("polygon:") or v.startswith("box:"):
            points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[\d.]+,-?[\d.]+", v)]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            shape = f"gate at ({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f})"
    text = shape or " | ".join(v[:80] for v in values)
    rule = category.split("_", 1)[-1]
    if rule in sums and sums[rule] in props:
        text += f", cumulative ratio {props[sums[rule]]:.1f}"
    layers = {k: v for k, v in props.items() if k.endswith("_ratio")}
    if layers:
        k = max(layers, key=layers.get)
        text += f", largest {k[:-6]} {layers[k]:.1f}"
    return text
for category in sorted(found):
    print(f"ANTENNA {category}: {len(found[category])} items")
    for values in found[category][:20]:
        print("    " + describe(category, values))
total = sum(len(v) for v in found.values())
print(f"ANTENNA {total} items in {len(categories)} rules")
print("ANTENNA PASS" if total == 0 else "ANTENNA FAIL")
sys.exit(0 if total == 0 else 1)
PY
