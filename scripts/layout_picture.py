# Layout picture: macros and standard cells coloured by unit, from a placed or routed database.
# Given a start database as well, the units are drawn pale and the cells that the start
# lacks stand out in black.
import os
import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
start_path = sys.argv[4] if len(sys.argv) > 4 else None

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale)

# Unit colours, by the instance name's first level
colours = {
    "u_link_receiver": (230, 159, 0),
    "u_packet_parser": (240, 228, 66),
    "u_framer": (240, 228, 66),
    "u_status_sender": (230, 159, 0),
    "u_fft_forward": (86, 180, 233),
    "u_spectrum_multiplier": (204, 121, 167),
    "u_fft_inverse": (0, 158, 115),
    "u_write_packer": (213, 94, 0),
    "u_trace_store": (0, 114, 178),
}
other = (150, 150, 150)
macro_colour = (60, 60, 60)
pixels = bytearray(b"\xff" * (width * height * 3))


def fill(box, colour, outline=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = (height - 1 - y) * width
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            if outline and not edge:
                continue
            index = 3 * (row + x)
            pixels[index:index + 3] = bytes(colour)


def unit_of(instance):
    return instance.getName().split(".")[0].split("/")[0]


# Cells that synthesis named anew take the unit of their neighbours, spread from
# the registers net by net
assigned = {}
for instance in block.getInsts():
    if unit_of(instance) in colours:
        assigned[instance.getName()] = unit_of(instance)
for _ in range(12):
    changed = False
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        names = [terminal.getInst().getName() for terminal in net.getITerms()]
        known = [assigned[name] for name in names if name in assigned]
        if not known:
            continue
        for name in names:
            if name not in assigned:
                assigned[name] = known[0]
                changed = True
    if not changed:
        break


# Cells of a start database
start_names = None
if start_path:
    start = odb.dbDatabase.create()
    odb.read_db(start, start_path)
    start_names = {instance.getName() for instance in start.getChip().getBlock().getInsts()}


def pale(colour):
    return tuple(int(255 - (255 - value) * 0.35) for value in colour)


# Standard cells first, then macros, then new cells on top, each drawn at least 3 pixels wide
new_cells = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.isFiller() or not instance.isPlaced():
        continue
    colour = colours.get(assigned.get(instance.getName()), other)
    if start_names is not None:
        if instance.getName() not in start_names:
            new_cells.append(instance)
            continue
        colour = pale(colour)
    fill(instance.getBBox(), colour)
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(instance.getBBox(), macro_colour)
margin = int(1.5 / scale)
for instance in new_cells:
    box = instance.getBBox()
    fill(odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin), (0, 0, 0))
if start_names is not None:
    print(f"picture: {len(new_cells)} cells not in the start database")
fill(die, (0, 0, 0), outline=True)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"picture: {width} x {height}, {picture_path}")
