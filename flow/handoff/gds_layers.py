# Layers of two GDS files of one top that differ, by an XOR of each layer over the whole
# hierarchy, with the kit's layer names
#
# usage: klayout -zz -r gds_layers.py -rd before=A.gds -rd after=B.gds -rd top=CELL -rd lyp=FILE
#        [-rd allowed="Metal1 Via1 ..."]
# With allowed, a differing layer whose name (before its purpose) is not in the list fails
# the comparison. The kit's .lyp gives each layer/datatype its name.

import re
import sys

import pya


def fail(text):
    print(f"gds_layers: FAIL: {text}")
    sys.exit(1)


for name in ("before", "after", "top", "lyp"):
    if name not in globals():
        fail(f"no -rd {name}")

try:
    with open(lyp) as handle:
        properties = handle.read()
except OSError as error:
    fail(f"cannot read {lyp}: {error}")
names = {}
for block in re.findall(r"<properties>(.*?)</properties>", properties, re.S):
    name = re.search(r"<name>([^<]*)</name>", block)
    source = re.search(r"<source>(\d+)/(\d+)", block)
    if name and source:
        names[(int(source.group(1)), int(source.group(2)))] = name.group(1)


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path} has no cell {top}")
    return layout, cell


first, first_top = load(before)
second, second_top = load(after)
if first.dbu != second.dbu:
    fail(f"database units differ: {first.dbu} and {second.dbu}")

layers = {}
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = True

store = pya.DeepShapeStore()
differ = []
print(f"{'layer':>8} {'name':24} {'before':>10} {'after':>10} {'xor':>10}")
for key in sorted(layers):
    regions = []
    for layout, cell in ((first, first_top), (second, second_top)):
        index = layout.find_layer(pya.LayerInfo(*key))
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(cell.begin_shapes_rec(index), store))
    xor = regions[0] ^ regions[1]
    count = xor.count()
    name = names.get(key, "unnamed")
    if count:
        differ.append((key, name))
    print(f"{key[0]:>4}/{key[1]:<3} {name:24} {regions[0].count():10d} {regions[1].count():10d} {count:10d}")

print()
if not differ:
    print("gds_layers: no layer differs")
for key, name in differ:
    print(f"gds_layers: differs {key[0]}/{key[1]} {name}")

allowed_names = set(allowed.split()) if "allowed" in globals() else None
if allowed_names is not None:
    wrong = [name for _, name in differ if name.split(".")[0] not in allowed_names]
    if wrong:
        fail(f"layers outside the allowed ones differ: {', '.join(wrong)}")
    print(f"gds_layers: PASS: {len(differ)} layers differ, all of them in {' '.join(sorted(allowed_names))}")
