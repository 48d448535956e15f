# Small PNG of a placed database: cell density in grey, macros in blue, pins in red.
# Run as: openroad -python -no_init -exit scripts/layout_picture.py DATABASE PNG
import struct
import sys
import zlib

import numpy
import odb

WIDTH = 600

def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))

def main(database, png):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    density = numpy.zeros((height, WIDTH))
    macro = numpy.zeros((height, WIDTH), dtype=bool)
    for inst in block.getInsts():
        box = inst.getBBox()
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((box.yMin() - die.yMin()) * scale)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
        if inst.getMaster().isBlock():
            macro[y0:y1, x0:x1] = True
        elif not inst.getMaster().isFiller() and "TAPCELL" not in inst.getMaster().getName():
            density[y0:y1, x0:x1] += box.getDX() * box.getDY() * scale * scale / max(1, (x1 - x0) * (y1 - y0))
    shade = numpy.clip(density, 0.0, 1.0)
    pixels = numpy.zeros((height, WIDTH, 3), dtype=numpy.uint8)
    for channel in range(3):
        pixels[:, :, channel] = (255 - 200 * shade).astype(numpy.uint8)
    pixels[macro] = (60, 90, 200)
    for term in block.getBTerms():
        for pin in term.getBPins():
            box = pin.getBBox()
            x = min(WIDTH - 1, int((box.xCenter() - die.xMin()) * scale))
            y = min(height - 1, int((box.yCenter() - die.yMin()) * scale))
            pixels[max(0, y - 1):y + 2, max(0, x - 1):x + 2] = (200, 30, 30)
    write_png(png, pixels[::-1].copy())

main(sys.argv[1], sys.argv[2])
