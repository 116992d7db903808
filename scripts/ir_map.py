#!/usr/bin/env python3
"""Draw the static IR drop of one rail from analyze_power_grid's voltage file as a PNG."""

import argparse
import csv
import struct
import sys
import zlib

# 5x7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}

# blue, cyan, green, yellow, red
COLOURS = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (220, 0, 0)]
EMPTY = (40, 40, 40)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
OUTLINE = (170, 170, 170)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(fraction), len(COLOURS) - 2)
    part = fraction - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(int(low[c] + (high[c] - low[c]) * part) for c in range(3))


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, size, ink):
    for character in text:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            py, px = y + row * size + dy, x + column * size + dx
                            if 0 <= py < len(pixels) and 0 <= px < len(pixels[0]):
                                pixels[py][px] = ink
        x += 6 * size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="voltage file of analyze_power_grid -voltage_file")
    parser.add_argument("png")
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="V")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the solved drop")
    parser.add_argument("--die", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    parser.add_argument("--bumps", help="voltage source file of the rail, drawn as white squares")
    parser.add_argument("--macros", help="macro boxes in um, x0,y0,x1,y1 a line, drawn as outlines")
    parser.add_argument("--pixel", type=float, default=1.0, help="um a map pixel")
    parser.add_argument("--zoom", type=int, help="screen pixels a map pixel (default: about 800 rows)")
    options = parser.parse_args()

    x0, y0, x1, y1 = options.die
    columns = int((x1 - x0) / options.pixel) + 1
    rows = int((y1 - y0) / options.pixel) + 1
    worst = [[None] * columns for _ in range(rows)]
    largest = 0.0
    count = 0
    with open(options.voltages, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {options.voltages} is not a voltage file: {header}")
        for record in reader:
            if len(record) != 6:
                sys.exit(f"ir_map: line not understood: {record}")
            x, y, volts = float(record[3]), float(record[4]), float(record[5])
            drop = (options.supply - volts if options.rail == "VDD" else volts) * options.scale
            column = min(max(int((x - x0) / options.pixel), 0), columns - 1)
            row = min(max(int((y1 - y) / options.pixel), 0), rows - 1)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            largest = max(largest, drop)
            count += 1
    if count == 0:
        sys.exit(f"ir_map: no nodes in {options.voltages}")

    # map, then a colour bar with its scale to the right
    zoom = options.zoom or max(2, 800 // rows)
    bar = 40
    margin = 140
    width = columns * zoom + bar + margin
    height = max(rows * zoom, 200)
    pixels = [[WHITE] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            value = worst[row][column]
            ink = EMPTY if value is None else colour(value / largest if largest > 0 else 0.0)
            for dy in range(zoom):
                pixels[row * zoom + dy][column * zoom:(column + 1) * zoom] = [ink] * zoom

    # a macro is one node to the solver, so only its outline is drawn
    if options.macros:
        with open(options.macros) as handle:
            for line in handle:
                mx0, my0, mx1, my1 = (float(value) for value in line.split(","))
                west, east = int((mx0 - x0) / options.pixel * zoom), int((mx1 - x0) / options.pixel * zoom)
                north, south = int((y1 - my1) / options.pixel * zoom), int((y1 - my0) / options.pixel * zoom)
                east, south = min(east, columns * zoom - 1), min(south, height - 1)
                for px in range(west, east + 1):
                    pixels[north][px] = pixels[south][px] = OUTLINE
                for py in range(north, south + 1):
                    pixels[py][west] = pixels[py][east] = OUTLINE

    if options.bumps:
        with open(options.bumps) as handle:
            for line in handle:
                bx, by = (float(value) for value in line.split(",")[:2])
                cx = int((bx - x0) / options.pixel * zoom)
                cy = int((y1 - by) / options.pixel * zoom)
                for dy in range(-3, 4):
                    for dx in range(-3, 4):
                        if 0 <= cy + dy < height and 0 <= cx + dx < columns * zoom and max(abs(dx), abs(dy)) >= 2:
                            pixels[cy + dy][cx + dx] = WHITE

    left = columns * zoom + 10
    top = 30
    span = height - 60
    for step in range(span):
        ink = colour(1.0 - step / (span - 1))
        pixels[top + step][left:left + bar - 10] = [ink] * (bar - 10)
    text_x = left + bar
    draw_text(pixels, text_x, top, f"{largest * 1e3:.2f} mV", 2, BLACK)
    draw_text(pixels, text_x, top + 20, f"{100 * largest / options.supply:.2f}%", 2, BLACK)
    draw_text(pixels, text_x, top + span - 14, "0 mV", 2, BLACK)
    draw_text(pixels, text_x, height // 2 - 20, options.rail, 3, BLACK)
    draw_text(pixels, text_x, height // 2 + 10, f"{options.scale:g}x", 2, BLACK)

    write_png(options.png, pixels)
    print(f"ir_map: {options.png}, {count} nodes, worst {largest * 1e3:.3f} mV at {options.scale:g}x")


if __name__ == "__main__":
    main()
