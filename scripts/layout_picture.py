"""Placement picture of a database: cell density in grey, SRAMs in blue, pins in red.

Run as: openroad -python -exit scripts/layout_picture.py DB.odb OUT.png [WIDTH]
"""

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


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = int((die.yMax() - box.yMin()) * scale)
    return max(x0, 0), min(x1, width - 1), max(y0, 0), min(y1, height - 1)


# standard-cell area per pixel
area = [[0.0] * width for _ in range(height)]
macros = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.isFiller() or master.getName().startswith("sky130_fd_sc_hd__tap"):
        continue
    x = min(int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale), width - 1)
    y = min(int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale), height - 1)
    area[y][x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())

pixel_area = (1 / scale) ** 2
image = [[(255, 255, 255)] * width for _ in range(height)]
for y in range(height):
    for x in range(width):
        density = min(area[y][x] / pixel_area, 1.0)
        if density > 0:
            level = int(235 - 200 * density)
            image[y][x] = (level, level, level)

for box in macros:
    x0, x1, y0, y1 = pixel_box(box)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            image[y][x] = (20, 40, 120) if edge else (120, 150, 210)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            x0, x1, y0, y1 = pixel_box(shape)
            for y in range(max(y0 - 1, 0), min(y1 + 2, height)):
                for x in range(max(x0 - 1, 0), min(x1 + 2, width)):
                    image[y][x] = (200, 30, 30)

rows = b"".join(b"\x00" + bytes(channel for rgb in line for channel in rgb) for line in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {png} ({width} x {height}, {len(macros)} macros)")
