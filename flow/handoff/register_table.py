# Places of a routed level's registers as a table, for a later layout to start its placement from
#
# usage: register_table.py DEF OUT
# Each row gives a flop's name and its lower left corner in um. Spare flops are left out, since
# the spare plan places them.

import hashlib
import os
import re
import sys


def fail(text):
    sys.exit(f"register_table: {text}")


if len(sys.argv) != 3:
    fail("usage: register_table.py DEF OUT")
try:
    with open(sys.argv[1]) as handle:
        design = handle.read()
except OSError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M)
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", design, re.M | re.S)
if not units or not section:
    fail("the DEF lacks its units or components")
micron = float(units.group(1))

rows = []
count = 0
for text in section.group(2).split(";\n"):
    if not text.strip():
        continue
    count += 1
    component = re.match(r"\s*- (\S+) (\S+)", text)
    if not component:
        fail(f"unparsed component: {text.strip()[:80]}")
    name, master = component.groups()
    if not re.match(r"sg13g2_s?dfrbp", master) or name.startswith("spare_"):
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not place:
        fail(f"register {name} is not placed")
    rows.append((name, int(place.group(1)) / micron, int(place.group(2)) / micron))
if count != int(section.group(1)):
    fail(f"read {count} of {section.group(1)} components")

with open(sys.argv[1], "rb") as handle:
    digest = hashlib.sha256(handle.read()).hexdigest()
with open(sys.argv[2], "w") as handle:
    handle.write(f"# Written by flow/handoff/register_table.py from {os.path.basename(sys.argv[1])} (SHA-256 {digest[:16]})\n")
    handle.write("register\tx_um\ty_um\n")
    for row in sorted(rows):
        handle.write("%s\t%.3f\t%.3f\n" % row)
print(f"register_table: {len(rows)} registers in {sys.argv[2]}")
