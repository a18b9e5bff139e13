"""Congestion map of a global route, drawn from its guides.

usage: python3 congestion_map.py ROUTE.guide PLACED.def OUT.png

Each gcell is coloured by the larger of its horizontal and vertical demand over capacity.
Demand is the number of nets whose guides cover the gcell on a layer, and capacity the
tracks that cross it (M2, M4 and M6 horizontal, M3, M5 and M7 vertical). Over a macro only
M5 to M7 count, since its obstructions cover M1 to M4. Darker red is fuller; blue is the
macros' outline.
"""

import re
import struct
import sys
import zlib
from collections import defaultdict

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
MACRO_SIZE = {"fakeram_256x64": (16.72, 42.0)}
SCALE = 2


def read_def(path):
    units = 1000
    die = None
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            match = pattern.match(line)
            if match and match.group(2) in MACRO_SIZE:
                width, height = MACRO_SIZE[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)), int(match.group(4))
                macros.append((x, y, x + int(width * units), y + int(height * units)))
            if line.startswith("END COMPONENTS"):
                break
    return units, die, macros


def read_guides(path, origin):
    """Nets per gcell and layer; a net counts once in a gcell however many boxes cover it."""
    nets = []
    gcell = None
    with open(path) as handle:
        boxes = []
        for line in handle:
            parts = line.split()
            if len(parts) == 5:
                x0, y0, x1, y1 = (int(p) for p in parts[:4])
                boxes.append((x0, y0, x1, y1, parts[4]))
                side = min(x1 - x0, y1 - y0)
                gcell = side if gcell is None else min(gcell, side)
            elif parts == [")"]:
                nets.append(boxes)
                boxes = []
    demand = defaultdict(lambda: defaultdict(int))
    for boxes in nets:
        covered = defaultdict(set)
        for x0, y0, x1, y1, layer in boxes:
            for row in range((y0 - origin[1]) // gcell, (y1 - origin[1] + gcell - 1) // gcell):
                for column in range((x0 - origin[0]) // gcell, (x1 - origin[0] + gcell - 1) // gcell):
                    covered[layer].add((row, column))
        for layer, cells in covered.items():
            for cell in cells:
                demand[layer][cell] += 1
    return gcell, demand


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(ratio):
    if ratio <= 0.0:
        return (0, 0, 0)
    level = min(ratio, 1.2) / 1.2
    if ratio > 1.0:
        return (255, 255, 255)
    return (int(60 + 195 * level), int(40 * (1 - level)), int(40 * (1 - level)))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    guide_path, def_path, png_path = sys.argv[1:]
    units, die, macros = read_def(def_path)
    if die is None:
        sys.exit("congestion_map: no die area in " + def_path)
    gcell, demand = read_guides(guide_path, die)
    if gcell is None:
        sys.exit("congestion_map: no guides")

    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    usage = {direction: [[0.0] * columns for _ in range(rows)] for direction in ("h", "v")}
    for layer, cells in demand.items():
        if layer not in PITCH:
            continue
        direction = "h" if layer in HORIZONTAL else "v"
        for (row, column), count in cells.items():
            if 0 <= row < rows and 0 <= column < columns:
                usage[direction][row][column] += count

    size = gcell / units
    over_macro = [[False] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in macros:
        for row in range((y0 - die[1]) // gcell, min(rows, (y1 - die[1]) // gcell)):
            for column in range((x0 - die[0]) // gcell, min(columns, (x1 - die[0]) // gcell)):
                over_macro[row][column] = True

    worst = 0.0
    full = 0
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            layers_h = ("M6",) if over_macro[row][column] else HORIZONTAL
            layers_v = ("M5", "M7") if over_macro[row][column] else VERTICAL
            capacity_h = sum(size / PITCH[layer] for layer in layers_h)
            capacity_v = sum(size / PITCH[layer] for layer in layers_v)
            ratio = max(usage["h"][row][column] / capacity_h, usage["v"][row][column] / capacity_v)
            worst = max(worst, ratio)
            full += ratio > 1.0
            red, green, blue = colour(ratio)
            if over_macro[row][column] and ratio < 0.3:
                blue = 90
            for dy in range(SCALE):
                y = (rows - 1 - row) * SCALE + dy
                for dx in range(SCALE):
                    offset = (y * width + column * SCALE + dx) * 3
                    pixels[offset:offset + 3] = bytes((red, green, blue))
    write_png(png_path, width, height, pixels)
    print(f"congestion_map: {columns} x {rows} gcells of {size:.2f} um, worst {100 * worst:.0f}%, "
          f"{100.0 * full / (columns * rows):.2f}% over capacity, wrote {png_path}")


if __name__ == "__main__":
    main()
