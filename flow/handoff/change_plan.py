# Spare table of a metal-only change: the routed top's spares with the change's nets on the
# cells that it uses, resolved against the routed top
#
# usage: change_plan.py --change NAME NETLIST.tsv SPARES.tsv FINAL.def OUT.tsv
# NETLIST.tsv is the change's gate netlist (eco/NAME/netlist.tsv), SPARES.tsv the routed top's
# own spare table, FINAL.def the routed top. New nets are named NAME_*. OUT.tsv has the spare
# table's columns and two more: the net on each output pin, and NAME on every cell whose pins
# the change moves. The cells of the top's logic whose pins the change moves follow the spares,
# with "-" as their group.
# The report gives each join's length between cell centres (x plus y, in um) and each
# touched net's loads before and after.

import csv
import os
import re
import sys

MAX_LOADS = 8
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
OUTPUTS = {"Y", "X", "Q", "L_LO", "L_HI"}
SKIPPED_INPUTS = {"CLK", "SCD", "SCE"}


def fail(text):
    print(f"change_plan: FAIL: {text}")
    sys.exit(1)


def rtl_name(instance):
    """A cell's RTL name: the database escapes brackets and synthesis adds a suffix after '$'"""
    name = instance.replace("\\", "")
    return name.split("$", 1)[0]


if len(sys.argv) != 7 or sys.argv[1] != "--change":
    fail("usage: change_plan.py --change NAME NETLIST.tsv SPARES.tsv FINAL.def OUT.tsv")
change_name = sys.argv[2]
if not re.fullmatch(r"\w+", change_name):
    fail(f"the change's name '{change_name}' is not a word")
new_prefix = change_name + "_"
netlist_path, spares_path, def_path, out_path = sys.argv[3:]

# The change
plan = []
try:
    with open(netlist_path) as handle:
        lines = [line for line in handle if not line.startswith("#") and line.strip()]
except OSError as error:
    fail(f"cannot read {netlist_path}: {error}")
if not lines or lines[0].split() != ["cell", "pin", "net"]:
    fail(f"{netlist_path} lacks its header")
for line in lines[1:]:
    words = line.split()
    if len(words) != 3:
        fail(f"unparsed line in {netlist_path}: {line.strip()}")
    plan.append(tuple(words))

# The routed top's spares
try:
    with open(spares_path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        columns = reader.fieldnames
        spares = list(reader)
except OSError as error:
    fail(f"cannot read {spares_path}: {error}")
if columns != ["group", "region", "clock", "cell", "master", "x_um", "y_um", "orient", "inputs"]:
    fail(f"{spares_path} has other columns: {columns}")
spare_rows = {row["cell"]: row for row in spares}

# The routed top: places, masters, and the pins of every net
try:
    with open(def_path) as handle:
        design = handle.read()
except OSError as error:
    fail(f"cannot read {def_path}: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M)
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", design, re.M | re.S)
nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", design, re.M | re.S)
if not units or not components or not nets_section:
    fail("the DEF lacks its units, components or nets")
micron = float(units.group(1))
places = {}
for component in components.group(2).split(";"):
    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(component.split()))
    if match:
        places[match.group(1)] = (match.group(2), int(match.group(3)) / micron, int(match.group(4)) / micron,
                                  match.group(5))
by_rtl = {}
for instance in places:
    by_rtl.setdefault(rtl_name(instance), []).append(instance)

net_pins = {}
pin_net = {}
for text in nets_section.group(1).split(";\n"):
    head = text.split("+")[0]
    match = re.match(r"\s*- (\S+)", head)
    if not match:
        continue
    pins = [pin for pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    net_pins[match.group(1)] = pins
    for instance, pin in pins:
        pin_net[(instance, pin)] = match.group(1)

# Cell centres from the kit's LEF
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


def centre(instance):
    master, x, y, _ = places[instance]
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def loads(net):
    return [(instance, pin) for instance, pin in net_pins.get(net, [])
            if instance != "PIN" and pin not in OUTPUTS]


def driver(net):
    for instance, pin in net_pins.get(net, []):
        if instance != "PIN" and pin in OUTPUTS:
            return instance, pin
    return None


def instance_of(name):
    """A cell by its DEF name or its RTL name"""
    if name in places:
        return name
    found = by_rtl.get(name, [])
    if len(found) != 1:
        fail(f"{len(found)} cells named {name} in the routed top")
    return found[0]


def same_value_nets(net):
    """Nets that carry the value of a net: up through buffers that drive it, then down
    through every buffer behind them"""
    root = net
    while True:
        source = driver(root)
        if not source or not places[source[0]][0].startswith(BUFFERS):
            break
        above = pin_net.get((source[0], "A"))
        if not above:
            break
        root = above
    found, pending = [], [root]
    while pending:
        current = pending.pop()
        found.append(current)
        for instance, pin in loads(current):
            if places.get(instance, ("",))[0].startswith(BUFFERS) and pin == "A":
                behind = pin_net.get((instance, "X"))
                if behind:
                    pending.append(behind)
    return found


# Resolve each planned net. A reference PIN:register takes the net on that pin of the top; where
# it has 8 loads, the nearest net of the same value with room is taken instead.
cells = {}
for cell, pin, net in plan:
    cells.setdefault(cell, {})[pin] = net
added = {}
for cell, pins in cells.items():
    if instance_of(cell) not in places:
        fail(f"{cell} is not in the routed top")
    for pin, net in pins.items():
        if net.startswith(new_prefix):
            continue
        if net == "tie":
            if cell not in spare_rows:
                fail(f"{cell} is no spare and has no tie")
            continue
        match = re.fullmatch(r"([A-Z_0-9]+):(\S+)", net)
        if not match:
            fail(f"{cell} {pin}: unparsed net {net}")
        source = instance_of(match.group(2))
        found = pin_net.get((source, match.group(1)))
        if found is None:
            fail(f"{match.group(2)} has no net on {match.group(1)}")
        cells[cell][pin] = found

# Loads before and after on every net that the change touches
removed = {}
for cell, pins in cells.items():
    instance = instance_of(cell)
    for pin, net in pins.items():
        old = pin_net.get((instance, pin))
        if net == "tie":
            continue
        if old != net:
            if old is not None and pin not in OUTPUTS:
                removed.setdefault(old, set()).add((instance, pin))
            if pin not in OUTPUTS:
                added.setdefault(net, set()).add((instance, pin))
for net in list(added):
    if net.startswith(new_prefix):
        continue
    total = len(loads(net)) - len(removed.get(net, set())) + len(added[net])
    if total <= MAX_LOADS:
        continue
    # the same value from a net that has room, nearest to the new loads
    new_loads = added.pop(net)
    options = [other for other in same_value_nets(net)
               if len(loads(other)) - len(removed.get(other, set())) + len(new_loads) <= MAX_LOADS]
    if not options:
        fail(f"{net} has {total - len(new_loads)} loads and no net of its value has room")
    spot = [centre(instance) for instance, _ in new_loads]
    best = min(options, key=lambda other: min(
        distance(point, centre(instance)) for point in spot for instance, _ in loads(other) + [driver(other)]
        if instance in places))
    print(f"change_plan: {net} has {total - len(new_loads)} loads, so the change reads {best}")
    added[best] = new_loads
    for instance, pin in new_loads:
        cell = next(name for name in cells if instance_of(name) == instance)
        cells[cell][pin] = best

# The table: the top's rows, with the change's nets on the cells that it uses
def tie_net(row, pin):
    for item in row["inputs"].split(","):
        name, _, net = item.partition("=")
        if name == pin:
            return net
    fail(f"{row['cell']} has no tie on {pin}")


# Ties whose loads the change takes, which may be left with none
touched_ties = set()
for cell, pins in cells.items():
    if cell in spare_rows:
        for pin in pins:
            if pin not in OUTPUTS and pins[pin] != "tie":
                touched_ties.add(tie_net(spare_rows[cell], pin))

rows = []
for row in spares:
    instance = row["cell"]
    new = dict(row)
    output = "-"
    for pin in ("Y", "X", "Q", "L_LO", "L_HI"):
        net = pin_net.get((instance, pin))
        if net:
            output = f"{pin}={net}"
    change = ""
    if instance in cells:
        planned = cells[instance]
        inputs = []
        for item in row["inputs"].split(","):
            pin, _, net = item.partition("=")
            target = planned.get(pin, "tie")
            inputs.append(f"{pin}={net if target == 'tie' else target}")
        new["inputs"] = ",".join(inputs)
        for pin, net in planned.items():
            if pin in OUTPUTS and net.startswith(new_prefix):
                output = f"{pin}={net}"
        change = change_name
    if row["master"] in ("sg13g2_tielo", "sg13g2_tiehi") and output.split("=", 1)[-1] in touched_ties:
        change = change_name
    new["output"] = output
    new["change"] = change
    rows.append(new)

for cell, pins in cells.items():
    if cell in spare_rows:
        continue
    instance = instance_of(cell)
    master, x, y, orient = places[instance]
    inputs = ",".join(f"{pin}={net}" for pin, net in pins.items() if pin not in OUTPUTS)
    output = "-"
    for pin in ("Y", "X", "Q"):
        net = pin_net.get((instance, pin))
        if net:
            output = f"{pin}={net}"
    rows.append({"group": "-", "region": "-", "clock": "-", "cell": instance, "master": master,
                 "x_um": f"{x:.2f}", "y_um": f"{y:.2f}", "orient": orient, "inputs": inputs,
                 "output": output, "change": change_name})

with open(out_path, "w", newline="") as handle:
    handle.write(f"# Generated by flow/handoff/change_plan.py from the gate netlist of change {change_name}, the top's\n")
    handle.write("# spare table and its routed top; do not edit\n")
    writer = csv.DictWriter(handle, fieldnames=columns + ["output", "change"], delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)

# Report: each join with its length, and the loads of every touched net
print(f"{'cell':28} {'pin':7} {'net':40} {'from':>8}")
longest = 0.0
for cell, pins in cells.items():
    instance = instance_of(cell)
    for pin, net in pins.items():
        if net == "tie" or net.startswith(new_prefix):
            continue
        others = [other for other, _ in net_pins.get(net, []) if other in places and other != instance]
        length = min(distance(centre(instance), centre(other)) for other in others) if others else 0.0
        longest = max(longest, length)
        print(f"{cell:28} {pin:7} {net:40} {length:8.1f}")
print()
print(f"{'net':40} {'loads before':>12} {'after':>6}")
worst = 0
for net in sorted(set(added) | set(removed)):
    before = len(loads(net))
    after = before - len(removed.get(net, set())) + len(added.get(net, set()))
    worst = max(worst, after)
    print(f"{net:40} {before:12d} {after:6d}")
    if after > MAX_LOADS:
        fail(f"{net} would drive {after} loads")
used = sum(1 for row in rows if row["change"] == change_name and row["group"] != "-"
           and row["master"] not in ("sg13g2_tielo", "sg13g2_tiehi"))
print(f"change_plan: {used} spare cells used, {len(touched_ties)} tie nets touched, longest join to the top's "
      f"logic {longest:.1f} um, at most {worst} loads on a touched net")
