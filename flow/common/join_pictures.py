# Pictures of the same height joined side by side, on a black gap
#
# klayout -zz -r join_pictures.py -rd pictures="LEFT.png RIGHT.png" -rd out=FILE [-rd gap=PIXELS]

import sys

import pya


def fail(text):
    print(f"join_pictures: {text}")
    sys.exit(1)


names = pictures.split()
if len(names) < 2:
    fail("needs two pictures or more")
parts = [pya.PixelBuffer.read_png(name) for name in names]
height = parts[0].height()
for name, part in zip(names, parts):
    if part.width() == 0 or part.height() != height:
        fail(f"{name} is {part.width()} x {part.height()}, not {height} pixels high")

space = int(globals().get("gap", "16"))
width = sum(part.width() for part in parts) + space * (len(parts) - 1)
joined = pya.PixelBuffer(width, height)
joined.fill(0xff000000)

left = 0
for part in parts:
    for y in range(height):
        for x in range(part.width()):
            joined.set_pixel(left + x, y, part.pixel(x, y))
    left += part.width() + space

joined.write_png(out)
print(f"join_pictures: wrote {out}, {width} x {height}")
