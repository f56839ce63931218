# Global-route overflow around each spare group of a level
#
# usage: spare_room.py SPARES.tsv CONGESTION.rpt [MARGIN_UM]
# A group's room is the worst overflow, in tracks summed over the layers, of the
# gcells that its two rows and MARGIN_UM around them touch (default 10 um).

import csv
import re
import sys


def fail(text):
    print(f"spare_room: FAIL: {text}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: spare_room.py SPARES.tsv CONGESTION.rpt [MARGIN_UM]")
margin = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0

groups = {}
try:
    with open(sys.argv[1], newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            x, y = float(row["x_um"]), float(row["y_um"])
            box = groups.setdefault(row["group"], [row["region"], x, y, x, y])
            box[1], box[2] = min(box[1], x), min(box[2], y)
            box[3], box[4] = max(box[3], x), max(box[4], y)
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
if not groups:
    fail(f"no spare group in {sys.argv[1]}")

entry = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+\n"
)
try:
    with open(sys.argv[2]) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {sys.argv[2]}: {error}")
gcells = []
position = 0
for match in entry.finditer(text):
    if match.start() != position:
        fail(f"unparsed text at character {position}")
    position = match.end()
    gcells.append((int(match.group(4)), *(float(value) for value in match.group(5, 6, 7, 8))))
if position != len(text):
    fail(f"unparsed text at character {position}")

# The last cell of a group starts at most one cell width before its right edge,
# so the box is widened by the widest spare cell (the flop, 16.8 um).
print(f"{'group':18} {'region':8} {'x_um':>8} {'y_um':>8} {'gcells':>6} {'worst':>5}  room")
counts = {"clear": 0, "tight": 0, "hotspot": 0}
for name in sorted(groups):
    region, x0, y0, x1, y1 = groups[name]
    x0, y0, x1, y1 = x0 - margin, y0 - margin, x1 + 16.8 + margin, y1 + 3.78 + margin
    near = [excess for excess, gx0, gy0, gx1, gy1 in gcells if gx0 < x1 and x0 < gx1 and gy0 < y1 and y0 < gy1]
    worst = max(near, default=0)
    room = "clear" if worst == 0 else "tight" if worst <= 2 else "hotspot"
    counts[room] += 1
    print(f"{name:18} {region:8} {groups[name][1]:8.1f} {groups[name][2]:8.1f} {len(near):6d} {worst:5d}  {room}")
print(f"spare_room: {len(groups)} groups: {counts['clear']} clear, {counts['tight']} within 2 tracks, "
      f"{counts['hotspot']} beside gcells 3 or more tracks over")
