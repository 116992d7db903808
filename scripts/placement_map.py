import os
import re
import struct
import sys
import zlib

import odb

# colours by kind of instance
COLOURS = {
    "macro": (150, 40, 40),
    "sequential": (70, 120, 230),
    "buffer": (240, 160, 40),
    "tap": (90, 90, 90),
    "logic": (60, 190, 90),
}
BACKGROUND = (15, 15, 20)
ROW = (35, 35, 45)
PIN = (255, 255, 255)
VIOLATION = (255, 0, 255)


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    if name.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
        return "sequential"
    if name.startswith(("BUF", "HB")) or inst.getName().startswith(("place", "rebuffer", "split", "wire")):
        return "buffer"
    return "logic"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    # database, picture, pixels a um, and optionally a detailed router's
    # violation report, whose boxes are drawn 1 um wide at least
    source, target = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0
    report = sys.argv[4] if len(sys.argv) > 4 else None
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / unit * scale) + 1
    height = int(die.dy() / unit * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=None):
        x0 = int((box.xMin() - die.xMin()) / unit * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / unit * scale))
        y0 = int((die.yMax() - box.yMax()) / unit * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) / unit * scale))
        for y in range(max(y0, 0), min(y1, height)):
            for x in range(max(x0, 0), min(x1, width)):
                edge = outline and (y in (y0, y1 - 1) or x in (x0, x1 - 1))
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(outline if edge else colour)

    for row in block.getRows():
        fill(row.getBBox(), ROW)
    insts = sorted(block.getInsts(), key=lambda inst: kind(inst) != "macro")
    for inst in insts:
        if inst.isPlaced():
            category = kind(inst)
            fill(inst.getBBox(), COLOURS[category], PIN if category == "macro" else None)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            if bterm.getSigType() not in ("POWER", "GROUND"):
                fill(box, PIN)
    marked = 0
    if report:
        number = r"(-?[\d.]+)"
        pattern = re.compile(rf"bbox = \( ?{number}, {number} ?\) - \( ?{number}, {number} ?\)")
        with open(report) as lines:
            for line in lines:
                found = pattern.search(line)
                if not found:
                    continue
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                half = max(0.5, (x1 - x0) / 2, (y1 - y0) / 2)
                box = odb.Rect(int((cx - half) * unit), int((cy - half) * unit),
                               int((cx + half) * unit), int((cy + half) * unit))
                fill(box, VIOLATION)
                marked += 1
        if marked == 0:
            sys.exit(f"no violation box read from {report}")
    write_png(target, pixels, width, height)
    print(f"{target}: {width} x {height} pixels, {scale} per um, {marked} violations marked")


main()
