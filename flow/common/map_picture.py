# ======================================================================
# map_picture.py
# Placement and congestion map of a database
# ======================================================================

# openroad -python -exit flow/common/map_picture.py DB OUT.png [CONGESTION.rpt]
# Macros are dark grey, standard cells light grey by density, the return,
# spill, command and output stages, the spill queue and the ingress banks
# in colour, and global-route overflow in red, one pixel a micron.

import re
import struct
import sys
import zlib

import numpy
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / unit) + 1
height = int(die.yMax() / unit) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

groups = [
    (r"^u_return_\d\.", (40, 110, 220)),
    (r"^u_spill_stage\.", (230, 140, 20)),
    (r"^u_command\.", (150, 60, 180)),
    (r"^u_out\.", (20, 160, 80)),
    (r"^u_ingress\.u_spill\.", (130, 80, 30)),
    (r"^u_ingress\.g_bank", (0, 170, 190)),
]

# Macros first, cells over them
density = numpy.zeros((height, width))
for inst in block.getInsts():
    box = inst.getBBox()
    x1, y1 = int(box.xMin() / unit), int(box.yMin() / unit)
    x2, y2 = int(box.xMax() / unit), int(box.yMax() / unit)
    if inst.getMaster().isBlock():
        image[y1:y2, x1:x2] = (90, 90, 90)
        continue
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / unit / unit
    density[y1, x1] += area
cells = numpy.clip(density, 0, 1) > 0
shade = (255 - numpy.clip(density, 0, 1) * 120).astype(numpy.uint8)
for channel in range(3):
    image[:, :, channel] = numpy.where(cells, shade, image[:, :, channel])
for inst in block.getInsts():
    for pattern, colour in groups:
        if re.match(pattern, inst.getName()):
            x, y = inst.getLocation()
            image[int(y / unit), int(x / unit)] = colour

# Overflow of the global route, by gcell
if len(sys.argv) > 3:
    text = open(sys.argv[3]).read()
    for overflow, x1, y1, x2, y2 in re.findall(
            r"overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        image[int(float(y1)):int(float(y2)) + 1, int(float(x1)):int(float(x2)) + 1] = (220, 0, 0)

# PNG, north up
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
