# Global-route congestion of a level, drawn from the stage's congestion report, or its placement alone
#
# klayout -zz -r congestion.py [-rd report=FILE] -rd def=FILE -rd lefs="..." -rd out=FILE
#         [-rd height=UM] [-rd strips=N] [-rd width=PIXELS] [-rd skip="PATTERN ..."] [-rd mark="PATTERN ..."]

import fnmatch
import re
import sys

import pya


def fail(text):
    print(f"congestion: {text}")
    sys.exit(1)


# Congestion report
# Each entry is one gcell and direction in which some layer's usage passes
# the capacity left by the layer adjustments. Its congestion is the overflow
# summed over the layers, so it can exceed usage less capacity, which are
# sums over all layers. Gcells within their capacity are not listed.
entry = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+\n"
)
# Without a report the picture shows the placement alone.
report = globals().get("report", "")
text = ""
if report:
    try:
        with open(report) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the report: {error}")

overflow = {}
position = 0
for match in entry.finditer(text):
    if match.start() != position:
        fail(f"unparsed text at character {position}: {text[position:match.start()][:80]!r}")
    position = match.end()
    capacity, usage, excess = (int(value) for value in match.group(2, 3, 4))
    if excess <= 0 or excess < usage - capacity:
        fail(f"entry at character {match.start()} gives capacity {capacity}, usage {usage}, congestion {excess}")
    box = pya.DBox(*(float(value) for value in match.group(5, 6, 7, 8)))
    key = (round(box.left, 3), round(box.bottom, 3))
    if key not in overflow or overflow[key][1] < excess:
        overflow[key] = (box, excess)
if position != len(text):
    fail(f"unparsed text at character {position}: {text[position:][:80]!r}")
worst = max((excess for _, excess in overflow.values()), default=0)
if report:
    print(f"congestion: {len(overflow)} gcells over the adjusted capacity, worst by {worst} tracks")

# Placement from the DEF, as the outlines that LEF sizes give
sizes = {}
for name in lefs.split():
    macro = None
    with open(name) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))

with open(globals()["def"]) as handle:
    design = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M)
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", design, re.M)
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", design, re.M | re.S)
if not units or not area or not section:
    fail("the DEF lacks its units, die area or components")
micron = float(units.group(1))
die = pya.DBox(*(int(value) / micron for value in area.groups()))
skipped = globals().get("skip", "").split()
marked = globals().get("mark", "").split()
# Outlines taller than a few rows are macros or partitions.
block_height = 20.0
placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)$")

cells = []
marks = []
blocks = []
count = 0
for component in section.group(2).split(";"):
    component = " ".join(component.split())
    if not component:
        continue
    count += 1
    match = placement.match(component)
    if not match:
        fail(f"unplaced or unparsed component: {component[:80]}")
    name, master, x, y, orientation = match.groups()
    if any(fnmatch.fnmatchcase(master, pattern) for pattern in skipped):
        continue
    if master not in sizes:
        fail(f"no LEF size for {master}")
    size_x, size_y = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = pya.DBox(int(x) / micron, int(y) / micron, int(x) / micron + size_x, int(y) / micron + size_y)
    if size_y > block_height:
        blocks.append((box, name))
    elif any(fnmatch.fnmatchcase(name, pattern) for pattern in marked):
        marks.append(box)
    else:
        cells.append(box)
if count != int(section.group(1)):
    fail(f"read {count} of {section.group(1)} components")
if not blocks:
    fail("no macro or partition in the DEF")

# Strips of the south of the die, stacked west over east
strip_height = float(globals().get("height", "260"))
strip_count = int(globals().get("strips", "2"))
strip_width = die.width() / strip_count
picture_width = int(globals().get("width", "1000"))
scale = picture_width / strip_width
text_size = 13.0 / scale
gap = 2.2 * text_size

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("spine")
layers = {
    "cells": picture.layer(1, 0),
    "blocks": picture.layer(2, 0),
    "frame": picture.layer(3, 0),
    "text": picture.layer(4, 0),
    "marks": picture.layer(5, 0),
}

# Overflow bins in tracks, from pale yellow to dark red
bins = [(1, 2, "#ffffb2"), (3, 4, "#fecc5c"), (5, 6, "#fd8d3c"), (7, 9, "#f03b20"), (10, None, "#bd0026")]
heat_layers = [picture.layer(10 + index, 0) for index in range(len(bins))]


def bin_of(excess):
    for index, (low, high, _) in enumerate(bins):
        if high is None or excess <= high:
            return index


def label(text, x, y):
    generator = pya.TextGenerator.default_generator()
    shapes = generator.text(text, picture.dbu, text_size / generator.dheight())
    canvas.shapes(layers["text"]).insert(shapes.moved(pya.Point(round(x / picture.dbu), round(y / picture.dbu))))


for strip in range(strip_count):
    window = pya.DBox(die.left + strip * strip_width, die.bottom, die.left + (strip + 1) * strip_width,
                      die.bottom + strip_height)
    shift = pya.DCplxTrans(1.0, 0, False, -window.left,
                           -window.bottom + (strip_count - 1 - strip) * (strip_height + 2 * gap))

    def draw(layer, box):
        clipped = box & window
        if not clipped.empty() and clipped.area() > 0:
            canvas.shapes(layer).insert(shift * clipped)

    for box in cells:
        draw(layers["cells"], box)
    for box, name in blocks:
        draw(layers["blocks"], box)
        clipped = box & window
        if not clipped.empty() and clipped.height() > 3 * text_size:
            place = shift * clipped
            label(str(name), place.left + 0.5 * text_size, place.bottom + 0.6 * text_size)
    for box, excess in overflow.values():
        draw(heat_layers[bin_of(excess)], box)
    for box in marks:
        draw(layers["marks"], box)
    frame = shift * window
    canvas.shapes(layers["frame"]).insert(pya.DPath([frame.p1, pya.DPoint(frame.left, frame.top), frame.p2,
                                                     pya.DPoint(frame.right, frame.bottom), frame.p1], 1.0 / scale))
    label(f"x {window.left:.0f} to {window.right:.0f} um, y {window.bottom:.0f} to {window.top:.0f} um",
          frame.left, frame.top + 0.5 * text_size)

# Legend under the strips
legend = []
if report:
    legend = [(heat_layers[index], f"{low} and more" if high is None else f"{low} to {high}")
              for index, (low, high, _) in enumerate(bins)]
legend += [(layers["cells"], "cells"), (layers["blocks"], "macros and partitions")]
if marked:
    legend.append((layers["marks"], "spare cells"))
if report:
    label("Global-route overflow of a gcell in tracks, summed over its layers (worse direction):",
          0, -gap - text_size)
x = 0.0
y = -gap - 3 * text_size
for layer, name in legend:
    canvas.shapes(layer).insert(pya.DBox(x, y, x + 1.6 * text_size, y + text_size))
    label(name, x + 2.1 * text_size, y)
    x += (3.6 + 0.75 * len(name)) * text_size

# Drawing
view = pya.LayoutView()
view.show_layout(picture, False)
view.select_cell(canvas.cell_index(), 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = [("cells", "#555555", "#555555"), ("blocks", "#1d3b57", "#7fb2e5"), ("frame", "#bbbbbb", "#bbbbbb")]
styles += [(index, color, color) for index, (_, _, color) in enumerate(bins)]
styles.append(("marks", "#00e5ff", "#00e5ff"))
styles.append(("text", "#ffffff", "#ffffff"))
for key, fill, frame_color in styles:
    layer = heat_layers[key] if isinstance(key, int) else layers[key]
    info = picture.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame_color[1:], 16)
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

extent = canvas.dbbox().enlarged(text_size, text_size)
picture_height = int(round(extent.height() * scale))
view.save_image_with_options(out, int(round(extent.width() * scale)), picture_height, 0, 1, 0, extent, False)
print(f"congestion: wrote {out}, {int(round(extent.width() * scale))} x {picture_height}")
