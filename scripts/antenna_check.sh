#!/bin/bash
# Antenna ratios of one final GDS, with each driver or diode counted only
# from the metal that joins it
#
# The kit's antenna deck flags a net as protected if a diode or a driver's
# diffusion joins it on any layer, so a gate whose lower metal reaches its
# driver only through a higher metal passes there. This check runs a copy
# of that deck, derived at run time into the output folder, in which a
# diode or driver counts for a layer only where the metal up to that layer
# joins it: each layer's ratio is zero where such a diffusion is joined, and
# every net is held to the ratio without a diode (Ant.b, Ant.d). The GDS
# holds the SRAMs' own metal and gates, which OpenROAD's check_antennas does
# not see. It fails on any marker, and whenever the copy cannot be derived,
# KLayout fails or the report cannot be read.
# usage: scripts/antenna_check.sh GDS OUTPUT_DIR
set -uo pipefail

gds=$(realpath -m "$1")
out=$(realpath -m "$2")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.txt"

if [ ! -f "$gds" ]; then
    echo "FAIL $gds is missing"
    exit 1
fi

# The copy: the diode flag is never set, each layer's metal joins the
# diffusion's area, and a layer's ratio is zero where diffusion is joined
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each edit must have taken, once, or the copy is not the check described
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    count=$(grep -c -F "$pattern" "$out/strict.drc")
    if [ "$count" -ne 1 ]; then
        echo "FAIL the deck's copy has '$pattern' $count times, not once"
        exit 1
    fi
done

# Four threads, so that a run beside the flow's keeps to its share
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=dcr_bank -rd report="$out/antenna.lyrdb" \
        -rd threads=4 > "$out/klayout.log" 2>&1; then
    tail -n 20 "$out/klayout.log"
    echo "FAIL KLayout stopped"
    exit 1
fi
# KLayout can end with status 0 after an error in the deck
if grep -q '^ERROR' "$out/klayout.log" || [ ! -f "$out/antenna.lyrdb" ]; then
    grep -A5 '^ERROR' "$out/klayout.log"
    echo "FAIL KLayout wrote no report"
    exit 1
fi

python3 - "$out/antenna.lyrdb" "$out/antenna.txt" <<'PYTHON'
import sys
import xml.etree.ElementTree as ET

path, summary_path = sys.argv[1], sys.argv[2]
root = ET.parse(path).getroot()
categories = root.find('categories')
items = root.find('items')
if categories is None or items is None:
    print(f'FAIL {path} has no categories or items')
    sys.exit(1)
names = [c.findtext('name') for c in categories.iter('category')]
if not any(n.startswith('Ant.b') for n in names):
    print(f'FAIL {path} has no Ant.b category')
    sys.exit(1)
# Each marker: its rule, the gate's first corner and the cumulative ratio
# at the rule's layer
layer_ratio = {'Metal1': 'm1_ratio', 'Metal2': 'sum_m1_m2', 'Metal3': 'sum_m1_m3', 'Metal4': 'sum_m1_m4',
               'Metal5': 'sum_m1_m5', 'TopMetal1': 'sum_m1_tm1', 'TopMetal2': 'sum_m1_tm2'}
lines = []
for item in items.iter('item'):
    category = item.findtext('category', '').strip("'")
    values = [v.text or '' for v in item.iter('value')]
    shape = next((v for v in values if v.startswith(('polygon', 'box', 'edge'))), '')
    corner = shape[shape.find('(') + 1:].split(';')[0].rstrip(')') if '(' in shape else '?'
    props = {}
    for v in values:
        if v.startswith('[#') and '] float: ' in v:
            key, number = v[2:].split('] float: ')
            props[key] = float(number)
    key = layer_ratio.get(category.split('_', 1)[-1])
    ratio = f'{props[key]:.1f}' if key in props else 'ratio not reported'
    lines.append(f'{category} at ({corner}): {ratio}')
with open(summary_path, 'w') as summary:
    summary.write(f'{path}: {len(lines)} markers\n')
    for line in lines:
        summary.write(line + '\n')
for line in lines[:40]:
    print(line)
print(f'{len(lines)} markers in {path}')
sys.exit(1 if lines else 0)
PYTHON
status=$?
if [ $status -ne 0 ]; then
    echo "FAIL antenna ratios of $gds"
    exit 1
fi
echo "PASS antenna ratios of $gds"
