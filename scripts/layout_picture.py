"""Draws a placed database as a PNG for the README and the run records.

usage: openroad -python -exit scripts/layout_picture.py ODB PNG [WIDTH]
Macros are grey, standard cells take the colour of their top-level unit (grey
for buffers and glue logic), and signal pins are red.
"""
import struct
import sys
import zlib

import numpy
import odb

odb_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.full((height, width + 1, 3), 255, dtype=numpy.uint8)


def fill(box, colour, grow=0):
    x0 = int((box.xMin() - grow - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() + grow - die.xMin()) * scale))
    y0 = int((box.yMin() - grow - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() + grow - die.yMin()) * scale))
    image[max(0, height - y1):max(0, height - y0), max(0, x0):x1] = colour


# unit colours
palette = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (127, 127, 127)]
units = {}

for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP") or master.isEndCap():
        continue
    name = instance.getName()
    unit = name.split(".")[0].split("/")[0].replace("\\", "")
    if not (unit.startswith("u_") or unit.startswith("g_")):
        unit = "glue"
    if unit not in units:
        units[unit] = palette[len(units) % len(palette)] if unit != "glue" else (190, 190, 190)
    fill(instance.getBBox(), units[unit])

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(instance.getBBox(), (90, 90, 90))
        fill(instance.getBBox(), (160, 160, 160), grow=-400)

for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            fill(shape, (220, 0, 0), grow=300)

# PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width + 1, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))

print("layout_picture:", png_path, width + 1, "x", height, "units:", ", ".join(sorted(units)))
