# Picture of a change on a routed level: its cells and the wires of every net on their pins
#
# klayout -zz -r change_picture.py -rd def=FILE -rd lefs="..." -rd cells="PATTERN ..." -rd out=FILE
#         [-rd area="X0 Y0 X1 Y1"] [-rd width=PIXELS] [-rd skip="PATTERN ..."]

import fnmatch
import re
import sys

import pya


def fail(text):
    print(f"change_picture: {text}")
    sys.exit(1)


patterns = globals()["cells"].split()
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
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", design, re.M | re.S)
nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", design, re.M | re.S)
if not units or not components or not nets:
    fail("the DEF lacks its units, components or nets")
micron = float(units.group(1))
skipped = globals().get("skip", "").split()
block_height = 20.0
placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)$")

# Cells, macros and the change's cells
cells = []
blocks = []
changed = {}
for component in components.group(2).split(";"):
    component = " ".join(component.split())
    if not component:
        continue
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
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
        changed[name] = box
    elif size_y > block_height:
        blocks.append((box, name))
    else:
        cells.append(box)
if not changed:
    fail(f"no cell matches {' '.join(patterns)}")

# Wires of the nets on the change's pins. A point's '*' repeats the previous
# coordinate, and a via or a patch keeps the point where it is.
wires = []
net_count = 0
for net in re.split(r"\n\s*- ", "\n" + nets.group(2)):
    net = " ".join(net.split())
    pins = re.findall(r"\( (\S+) \S+ \)", net.split("+")[0])
    if not any(pin in changed for pin in pins):
        continue
    net_count += 1
    for statement in re.split(r"\+ ROUTED | NEW ", net)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 7
                continue
            if words[index] == "(":
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / micron, last[1] if y == "*" else int(y) / micron))
                index = words.index(")", index) + 1
                continue
            index += 1
        for start, end in zip(points, points[1:]):
            wires.append((start, end))
if not wires:
    fail("the change's nets have no wires")

if "area" in globals():
    window = pya.DBox(*(float(value) for value in area.split()))
else:
    window = pya.DBox()
    for box in changed.values():
        window += box
    window = window.enlarged(50.0, 50.0)
picture_width = int(globals().get("width", "1800"))
scale = picture_width / window.width()
wire_width = 2.0 / scale

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("change")
layers = {name: picture.layer(index, 0) for index, name in enumerate(("cells", "blocks", "wires", "changed", "text"), 1)}
shift = pya.DCplxTrans(1.0, 0, False, -window.left, -window.bottom)


def draw(layer, box):
    clipped = box & window
    if not clipped.empty() and clipped.area() > 0:
        canvas.shapes(layer).insert(shift * clipped)


for box in cells:
    draw(layers["cells"], box)
for box, name in blocks:
    draw(layers["blocks"], box)
for start, end in wires:
    path = pya.DPath([pya.DPoint(*start), pya.DPoint(*end)], wire_width)
    canvas.shapes(layers["wires"]).insert(shift * path)
for box in changed.values():
    canvas.shapes(layers["changed"]).insert(shift * box.enlarged(1.5, 1.5))
canvas.shapes(layers["text"]).insert(pya.DBox(0, 0, window.width(), window.height()))

view = pya.LayoutView()
view.show_layout(picture, False)
view.select_cell(canvas.cell_index(), 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.clear_layers()
for key, fill, frame in [("cells", "#444444", "#444444"), ("blocks", "#1d3b57", "#7fb2e5"),
                         ("wires", "#ffd54f", "#ffd54f"), ("changed", "#ff1744", "#ff1744"),
                         ("text", None, "#bbbbbb")]:
    info = picture.get_info(layers[key])
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = int(frame[1:], 16)
    if fill:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
    else:
        node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)

extent = pya.DBox(0, 0, window.width(), window.height())
height = int(round(extent.height() * scale))
view.save_image_with_options(out, picture_width, height, 0, 1, 0, extent, False)
print(f"change_picture: {len(changed)} cells, {net_count} nets, {len(wires)} wire segments; wrote {out}, "
      f"{picture_width} x {height}")
