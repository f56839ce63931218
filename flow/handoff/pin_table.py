# Signal pins of a routed level as a table, for a later layout to place them where they were
#
# usage: pin_table.py DEF OUT
# Each row gives a pin's layer and its shape's box in um. Supply pins are left out, since the
# power grid makes them.

import hashlib
import os
import re
import sys


def fail(text):
    sys.exit(f"pin_table: {text}")


if len(sys.argv) != 3:
    fail("usage: pin_table.py DEF OUT")
try:
    with open(sys.argv[1]) as handle:
        design = handle.read()
except OSError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", design, re.M | re.S)
if not units or not section:
    fail("the DEF lacks its units or pins")
micron = float(units.group(1))

rows = []
count = 0
for text in section.group(2).split(";\n"):
    if not text.strip():
        continue
    count += 1
    name = re.match(r"\s*- (\S+) \+ NET", text)
    if not name:
        fail(f"unparsed pin: {text.strip()[:80]}")
    if "+ USE POWER" in text or "+ USE GROUND" in text:
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if len(shapes) != 1 or not place or place.group(3) != "N":
        fail(f"pin {name.group(1)} has not one shape placed N")
    layer, *box = shapes[0]
    x, y = int(place.group(1)), int(place.group(2))
    x0, y0, x1, y1 = (int(value) for value in box)
    rows.append((name.group(1), layer, (x + x0) / micron, (y + y0) / micron, (x + x1) / micron, (y + y1) / micron))
if count != int(section.group(1)):
    fail(f"read {count} of {section.group(1)} pins")

with open(sys.argv[1], "rb") as handle:
    digest = hashlib.sha256(handle.read()).hexdigest()
with open(sys.argv[2], "w") as handle:
    handle.write(f"# Written by flow/handoff/pin_table.py from {os.path.basename(sys.argv[1])} (SHA-256 {digest[:16]})\n")
    handle.write("pin\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\n")
    for row in rows:
        handle.write("%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % row)
print(f"pin_table: {len(rows)} signal pins in {sys.argv[2]}")
