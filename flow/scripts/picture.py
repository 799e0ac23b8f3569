# Small PNG of a placed database for runs/: cells grey, spares red, flops dark, SRAMs blue,
# hardened blocks teal.
# openroad -python -exit flow/scripts/picture.py with PICTURE_DATABASE, PICTURE_FILE and
# optionally PICTURE_WIDTH (pixels, default 900).
import os
import struct
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_DATABASE"])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(os.environ.get("PICTURE_WIDTH", "900"))
scale = width / die.dx()
height = int(die.dy() * scale) + 1

colours = {
    "cell": (200, 200, 200),
    "flop": (110, 110, 110),
    "tap": (225, 225, 225),
    "spare": (220, 40, 40),
    "macro": (60, 100, 200),
    "block": (40, 150, 150),
    "pin": (0, 150, 0),
}
pixels = bytearray([255]) * (width * height * 3)


def paint(box, colour, grow=0):
    x0 = max(int((box.xMin() - die.xMin()) * scale) - grow, 0)
    x1 = min(int((box.xMax() - die.xMin()) * scale) + grow, width - 1)
    y0 = max(int((die.yMax() - box.yMax()) * scale) - grow, 0)
    y1 = min(int((die.yMax() - box.yMin()) * scale) + grow, height - 1)
    for y in range(y0, y1 + 1):
        start = (y * width + x0) * 3
        pixels[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)


# Cells first, then spares over them so that they stay visible
spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        paint(inst.getBBox(), colours["macro"] if name.startswith("fakeram") else colours["block"])
    elif inst.getName().startswith("spare_"):
        spares.append(inst)
    elif master.getType() == "CORE_SPACER":
        continue
    elif master.getType() == "CORE_WELLTAP":
        paint(inst.getBBox(), colours["tap"])
    elif name.startswith("SDFH"):
        paint(inst.getBBox(), colours["flop"])
    else:
        paint(inst.getBBox(), colours["cell"])
for inst in spares:
    paint(inst.getBBox(), colours["spare"], grow=1)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            paint(shape, colours["pin"], grow=2)

rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["PICTURE_FILE"], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"picture: {os.environ['PICTURE_FILE']} ({width} x {height})")
