"""Placement picture of a database with the standard cells coloured by unit, and a table of the units.

Run as: openroad -python -exit scripts/unit_picture.py DB.odb OUT.png [WIDTH] [TITLE]
"""

import re
import struct
import sys
import zlib

import numpy
import odb

path, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
title = sys.argv[4] if len(sys.argv) > 4 else path.split("/")[-1]

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1


def unit_of(name):
    # A cell belongs to the top-level instance that its hierarchical name starts with.
    match = re.match(r"([^/.]+)[/.]", name)
    return match.group(1).replace("\\", "") if match else "top level"


def group_of(unit):
    # Units that differ only by an index (u_row_sram_3, g_shadow[2]) share a colour.
    return re.sub(r"(_\d+|\[\d+\])$", "", unit)


# cells by unit
units = {}
macros = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append((box, unit_of(inst.getName())))
        continue
    if master.isFiller() or master.getName().startswith("sky130_fd_sc_hd__tap"):
        continue
    unit = units.setdefault(unit_of(inst.getName()), {"x": [], "y": [], "area": []})
    unit["x"].append((box.xMin() + box.xMax()) / 2 / dbu)
    unit["y"].append((box.yMin() + box.yMax()) / 2 / dbu)
    unit["area"].append((box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu)

# unit table
core = block.getCoreArea()
core_x0, core_x1 = core.xMin() / dbu, core.xMax() / dbu
rows = []
for name, cells in units.items():
    x = numpy.array(cells["x"])
    y = numpy.array(cells["y"])
    area = numpy.array(cells["area"])
    rows.append((name, len(x), area.sum(), numpy.average(x, weights=area), numpy.average(y, weights=area),
                 numpy.percentile(x, 10), numpy.percentile(x, 90)))
rows.sort(key=lambda row: row[3])
print(f"{'unit':<26} {'cells':>7} {'area um2':>10} {'x um':>7} {'y um':>7} {'x10 um':>7} {'x90 um':>7}")
for row in rows:
    print(f"{row[0]:<26} {row[1]:>7} {row[2]:>10.0f} {row[3]:>7.0f} {row[4]:>7.0f} {row[5]:>7.0f} {row[6]:>7.0f}")
all_x = numpy.concatenate([numpy.array(cells["x"]) for cells in units.values()])
all_area = numpy.concatenate([numpy.array(cells["area"]) for cells in units.values()])
print(f"{'all':<26} {len(all_x):>7} {all_area.sum():>10.0f} {numpy.average(all_x, weights=all_area):>7.0f}")
thirds = numpy.minimum(((all_x - core_x0) / (core_x1 - core_x0) * 3).astype(int), 2)
shares = [all_area[thirds == third].sum() / all_area.sum() * 100 for third in range(3)]
print("area by third of the core, west to east: " + " ".join(f"{share:.1f}%" for share in shares))

# palette
groups = sorted({group_of(name) for name in units})
palette = [
    (230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 210, 210), (240, 50, 230), (160, 200, 40), (250, 150, 170), (0, 128, 128), (170, 110, 40),
    (128, 0, 0), (100, 190, 130), (128, 128, 0), (0, 0, 128), (128, 128, 128), (200, 120, 255),
    (255, 100, 0), (90, 60, 160)]
colour = {group: numpy.array(palette[index % len(palette)], dtype=float) for index, group in enumerate(groups)}

# area of each colour group per pixel
area = numpy.zeros((len(groups), height, width), dtype=numpy.float32)
for name, cells in units.items():
    columns = numpy.clip(((numpy.array(cells["x"]) * dbu - die.xMin()) * scale).astype(int), 0, width - 1)
    lines = numpy.clip(((die.yMax() - numpy.array(cells["y"]) * dbu) * scale).astype(int), 0, height - 1)
    numpy.add.at(area[groups.index(group_of(name))], (lines, columns), numpy.array(cells["area"]))

# A pixel is a few microns, smaller than the gaps between cells, so the area is averaged over 3 x 3
# pixels. Sparse logic is drawn pale, so that a spread unit reads differently from a packed one.
padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
area = sum(padded[:, i:i + height, j:j + width] for i in range(3) for j in range(3)) / 9
pixel_area = (1 / scale / dbu) ** 2
total = area.sum(axis=0)
dominant = area.argmax(axis=0)
strength = numpy.clip(total / pixel_area / 0.5, 0.0, 1.0)[..., None]
colours = numpy.array([colour[group] for group in groups])
legend_width = 400
image = numpy.full((height, width + legend_width, 3), 255.0)
image[:, :width] = 255 * (1 - strength) + colours[dominant] * strength
image[:, :width][total == 0] = 255


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = int((die.yMax() - box.yMin()) * scale)
    return max(x0, 0), min(x1, width - 1), max(y0, 0), min(y1, height - 1)


# 5 x 8 font, one hex digit pair per row
FONT = {
    " ": "0000000000000000", "_": "000000000000001f", "-": "0000001f00000000", ".": "00000000000c0c00",
    ",": "00000000000c0408", "(": "0204080808040200", ")": "0804020202040800", "=": "00001f001f000000",
    "/": "0001020408100000", ":": "000c0c000c0c0000", "%": "1819020408130300", "[": "0e08080808080e00",
    "]": "0e02020202020e00", "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00",
    "3": "1f02040201110e00", "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00",
    "7": "1f01020408080800", "8": "0e11110e11110e00", "9": "0e11110f01020c00", "a": "00000e010f110f00",
    "b": "1010161911111e00", "c": "00000e1010110e00", "d": "01010d1311110f00", "e": "00000e111f100e00",
    "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100", "i": "04000c0404040e00",
    "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00", "m": "00001a1515151500",
    "n": "0000161911111100", "o": "00000e1111110e00", "p": "00001e11111e1010", "q": "00000f11110f0101",
    "r": "0000161910101000", "s": "00000f100e011e00", "t": "08081c0808090600", "u": "0000111111130d00",
    "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100", "y": "00001111110f010e",
    "z": "00001f0204081f00", "R": "1e11111e14121100",
}
FONT = {char: bytes.fromhex(glyph) for char, glyph in FONT.items()}


def text(x, y, string, rgb, size=2):
    for char in string:
        glyph = FONT.get(char, FONT[" "])
        for line, bits in enumerate(glyph):
            for column in range(5):
                if bits & (0x10 >> column):
                    image[y + line * size:y + (line + 1) * size, x + column * size:x + (column + 1) * size] = rgb
        x += 6 * size


# soft blockages
for blockage in block.getBlockages():
    if blockage.isSoft():
        x0, x1, y0, y1 = pixel_box(blockage.getBBox())
        region = image[y0:y1 + 1, x0:x1 + 1]
        region[(region == 255).all(axis=2)] = (245, 240, 215)

# macros
for box, name in macros:
    x0, x1, y0, y1 = pixel_box(box)
    image[y0:y1 + 1, x0:x1 + 1] = (215, 220, 235)
    image[y0:y1 + 1, [x0, x1]] = (20, 40, 120)
    image[[y0, y1], x0:x1 + 1] = (20, 40, 120)
    text((x0 + x1) // 2 - len(name) * 6, (y0 + y1) // 2 - 8, name, (20, 40, 120))

# pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            x0, x1, y0, y1 = pixel_box(shape)
            image[max(y0 - 1, 0):y1 + 2, max(x0 - 1, 0):x1 + 2] = (200, 30, 30)

# legend, west to east by centroid
text(width + 16, 12, title, (0, 0, 0))
y = 44
seen = []
for row in rows:
    group = group_of(row[0])
    if group in seen:
        continue
    seen.append(group)
    image[y:y + 14, width + 16:width + 38] = colour[group]
    text(width + 46, y, group, (0, 0, 0))
    y += 22
text(width + 16, y + 8, "pins red, soft blockages buff", (90, 90, 90))

pixels = image.astype(numpy.uint8)
rows_data = b"".join(b"\x00" + line.tobytes() for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width + legend_width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows_data, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {png} ({width + legend_width} x {height}, {len(units)} units, {len(macros)} macros)")
