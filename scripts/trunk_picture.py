"""Picture of the clock trunk's global route: the route guides of every trunk net, met1 and met2 in red,
met3 in green, met4 and above in blue, over the SRAMs in light blue and the clock ports in black.

Trunk nets are the outputs of the roots, quarters and taps of both clocks (names clock_root*, clock_quarter*,
clock_tap* and control_*, leaf nets left out). The database must hold guides: 5_1_grt.odb of a build.

Run as: openroad -python -exit scripts/trunk_picture.py DB.odb OUT.png [WIDTH]
"""

import re
import struct
import sys
import zlib

import odb

path, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = int((die.yMax() - box.yMin()) * scale)
    return max(x0, 0), min(x1, width - 1), max(y0, 0), min(y1, height - 1)


def paint(box, colour, grow=0):
    x0, x1, y0, y1 = pixel_box(box)
    for y in range(max(y0 - grow, 0), min(y1 + grow + 1, height)):
        for x in range(max(x0 - grow, 0), min(x1 + grow + 1, width)):
            image[y][x] = colour


for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), (200, 215, 240))

trunk = re.compile(r"^(clock_(root|quarter|tap)|control_(root|delay|spread|tap_\d+_clock$))")
colours = {"met1": (220, 30, 30), "met2": (220, 30, 30), "met3": (30, 160, 60)}
nets = 0
guides = 0
for net in block.getNets():
    driver = net.getFirstOutput()
    if net.getSigType() != "CLOCK" or driver is None or not trunk.match(driver.getInst().getName()):
        continue
    nets += 1
    # lower layers last, so that a short met1 or met2 piece is not hidden under the layers above it
    order = {"met1": 3, "met2": 2, "met3": 1}
    for guide in sorted(net.getGuides(), key=lambda g: order.get(g.getLayer().getName(), 0)):
        box = guide.getBox()
        if max(box.dx(), box.dy()) <= 20000:
            continue
        guides += 1
        paint(box, colours.get(guide.getLayer().getName(), (40, 60, 220)))
if guides == 0:
    sys.exit(f"no guides on {nets} trunk nets in {path}: the database must come from global route")

for name in ("clk", "ctrl_clk"):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"no port {name} in {path}")
    paint(bterm.getBBox(), (0, 0, 0), grow=4)

rows = b"".join(b"\x00" + bytes(channel for rgb in line for channel in rgb) for line in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {png} ({width} x {height}, {nets} trunk nets, {guides} guides over 20 um)")
