# Spares for the planned STATUS[5] INIT change on the routed top, and how far they stand
# from the cells that the change connects them to
#
# usage: init_plan.py FINAL.def SPARES.tsv
# The change takes its flop and gates from the regs groups. The group nearest to the cells
# that the change joins gives the flop, and the next one more gates. Distances are between
# cell centres, in um, along x plus along y. A join on an output may tap its net anywhere, so
# its distance is to the nearest cell on that net or on the nets behind its buffers.

import csv
import os
import re
import sys

# Cells whose pins the change joins: {role: (instance name before its register suffix, pin)}
JOINS = [
    ("clk domain reset as u_regs takes it, to RESET_B", "u_regs.access_q", "RESET_B"),
    ("access strobe of the write decode", "u_regs.access_q", "Q"),
    ("write flag of the write decode", "u_regs.write_q", "Q"),
] + [(f"register index bit {bit}, decode of 0x001", f"u_regs.index_q\\[{bit}\\]", "Q") for bit in range(10)] + [
    ("write data bit 5, sets INIT", "u_bridge.wdata_q\\[5\\]", "Q"),
    ("read data bit 5, takes INIT when 0x001 is read", "u_regs.host_rdata\\[5\\]", "D"),
]

# Spare cells that the change uses in its two groups
FLOP_GROUP_CELLS = ["flop", "nor2_0", "nor2_1", "nand2_0", "nand2_1", "inv_0", "a21oi", "o21ai"]
MORE_GROUP_CELLS = ["nor2_0", "nor2_1", "nand2_0", "inv_0"]

# Routing layers of the top that a metal-only change may use; TopMetal2 carries the supply alone.
LAYERS = "Metal1 to TopMetal1 and the vias between them"


def fail(text):
    print(f"init_plan: FAIL: {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: init_plan.py FINAL.def SPARES.tsv")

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
places = {}
for component in section.group(2).split(";"):
    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(component.split()))
    if match:
        places[match.group(1)] = (match.group(2), int(match.group(3)) / micron, int(match.group(4)) / micron)

# Centres from the kit's cell sizes
sizes = {}
lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
try:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
except OSError as error:
    fail(f"cannot read the cell LEF: {error}")


# Nets and the pins on them
nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", design, re.M | re.S)
if not nets_section:
    fail("the DEF lacks its nets")
net_pins = {}
pin_net = {}
for text in nets_section.group(1).split(";\n"):
    head = text.split("+")[0]
    match = re.match(r"\s*- (\S+)", head)
    if not match:
        continue
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    net_pins[match.group(1)] = pins
    for inst, pin in pins:
        pin_net[(inst, pin)] = match.group(1)

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")


def net_cells(inst, pin):
    """Cells on the net of a pin and on the nets behind its buffers"""
    net = pin_net.get((inst, pin))
    if net is None:
        fail(f"{inst}/{pin} is on no net")
    cells, pending, seen = set(), [net], {net}
    while pending:
        for other, other_pin in net_pins[pending.pop()]:
            if other == "PIN" or other not in places:
                continue
            cells.add(other)
            if places[other][0].startswith(BUFFERS) and other_pin == "A":
                behind = pin_net.get((other, "X"))
                if behind and behind not in seen:
                    seen.add(behind)
                    pending.append(behind)
    return cells


def centre(name):
    master, x, y = places[name]
    if master not in sizes:
        fail(f"no size for {master}")
    width, height = sizes[master]
    return x + width / 2, y + height / 2


targets = []
for role, prefix, pin in JOINS:
    found = [name for name in places if name == prefix or name.startswith(prefix + "$")]
    if len(found) != 1:
        fail(f"{len(found)} cells named {prefix}")
    targets.append((role, found[0], pin))

groups = {}
try:
    with open(sys.argv[2], newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["region"] == "regs":
                groups.setdefault(row["group"], {})[row["cell"][len(row["group"]) + 1:]] = row["cell"]
except (OSError, KeyError) as error:
    fail(f"cannot read {sys.argv[2]}: {error}")
if len(groups) < 2:
    fail("fewer than two regs groups")
for group, cells in groups.items():
    for cell in cells.values():
        if cell not in places:
            fail(f"spare {cell} is not in the DEF")


def group_centre(group):
    points = [centre(cell) for cell in groups[group].values()]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


ranked = sorted(groups, key=lambda group: sum(distance(group_centre(group), centre(name)) for _, name, _ in targets))
flop_group, more_group = ranked[0], ranked[1]

print(f"Spares of the INIT change: flop and gates from {flop_group}, more gates from {more_group}")
print(f"{'spare cell':26} {'master':18} {'x_um':>8} {'y_um':>8}")
for group, suffixes in ((flop_group, FLOP_GROUP_CELLS), (more_group, MORE_GROUP_CELLS)):
    for suffix in suffixes:
        if suffix not in groups[group]:
            fail(f"{group} has no {suffix}")
        name = groups[group][suffix]
        master, x, y = places[name]
        print(f"{name:26} {master:18} {x:8.2f} {y:8.2f}")

flop = centre(groups[flop_group]["flop"])
print()
print(f"{'joins':48} {'cell':36} {'pin':4} {'to flop um':>10} {'to its net um':>13}")
farthest = 0.0
for role, name, pin in targets:
    to_cell = distance(flop, centre(name))
    to_net = to_cell
    if pin in ("Q", "RESET_B"):
        to_net = min(distance(flop, centre(cell)) for cell in net_cells(name, pin) | {name})
    farthest = max(farthest, to_net)
    print(f"{role:48} {name:36} {pin:4} {to_cell:10.1f} {to_net:13.1f}")
print()
print(f"Layers: {LAYERS}")
print(f"init_plan: {len(FLOP_GROUP_CELLS) + len(MORE_GROUP_CELLS)} spare cells in place, farthest join "
      f"{farthest:.1f} um from the flop")
