# Nets whose pins or wires differ between two routed DEFs of one top, with each net's wire
# length and layers in the second, and whether a port is on it
#
# usage: changed_nets.py START.def FINAL.def
# Lengths add up the centre lines of the routed segments, in um; vias add none.

import re
import sys


def fail(text):
    print(f"changed_nets: FAIL: {text}")
    sys.exit(1)


def read_nets(path):
    try:
        with open(path) as handle:
            design = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", design, re.M | re.S)
    if not units or not section:
        fail(f"{path} lacks its units or nets")
    nets = {}
    for text in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)", text)
        if not match:
            if text.strip():
                fail(f"unparsed net in {path}: {text.strip()[:60]}")
            continue
        head, _, wiring = text.partition("+ ROUTED")
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0]))
        nets[match.group(1)] = (pins, " ".join(wiring.split()))
    return float(units.group(1)), nets


def length_and_layers(wiring, micron):
    """Centre-line length and layers of a net's routed segments"""
    total = 0.0
    layers = set()
    for segment in re.split(r"\+ ROUTED|NEW", wiring):
        words = segment.split()
        if not words:
            continue
        layers.add(words[0])
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
    return total / micron, sorted(layers)


if len(sys.argv) != 3:
    fail("usage: changed_nets.py START.def FINAL.def")
_, start = read_nets(sys.argv[1])
micron, final = read_nets(sys.argv[2])

rows = []
for name, (pins, wiring) in final.items():
    before = start.get(name)
    if before is None:
        kind = "new"
    elif before[0] != pins:
        kind = "pins"
    elif before[1] != wiring:
        kind = "wires"
    else:
        continue
    length, layers = length_and_layers(wiring, micron)
    port = ",".join(pin for instance, pin in pins if instance == "PIN") or "-"
    rows.append((name, kind, length, port, layers))
gone = sorted(set(start) - set(final))

print(f"{'net':44} {'change':6} {'length_um':>9}  {'port':10} layers")
for name, kind, length, port, layers in sorted(rows):
    print(f"{name:44} {kind:6} {length:9.1f}  {port:10} {' '.join(layers) or '-'}")
for name in gone:
    print(f"{name:44} {'gone':6}")
ports = [row for row in rows if row[3] != "-"]
print(f"changed_nets: {len(rows)} nets differ ({sum(1 for row in rows if row[1] == 'new')} new, "
      f"{sum(1 for row in rows if row[1] == 'pins')} with other pins, "
      f"{sum(1 for row in rows if row[1] == 'wires')} with other wires only), {len(gone)} gone, "
      f"{len(ports)} on a port")
