#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

# The estimate's lines that cover what the routed run of each level covers
PARTS = {"slice": ("slice",), "top": ("top-pins", "top-cells")}
ESTIMATE_LINE = re.compile(r"^(VDD|VSS)\s+([\w-]+)\s+([0-9.]+) mV\s+([0-9.]+)%.*?worst at ([^,]+), (.+?) at "
                           r"\(([-0-9.]+), ([-0-9.]+)\)")
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*([-0-9.eE+]+) V")
DIE_LINE = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS_LINE = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")

# COLOURS
# Dark blue for no drop through green to yellow at the worst drop
STOPS = [(0.0, (40, 20, 90)), (0.25, (50, 80, 160)), (0.5, (30, 150, 140)), (0.75, (120, 200, 70)),
         (1.0, (250, 230, 40))]
EMPTY = (70, 70, 70)
BACKGROUND = (255, 255, 255)
ROUTED_MARK = (230, 30, 30)
ESTIMATE_MARK = (240, 60, 240)

# FONT
# 5 x 7 glyphs, one row of five bits per entry, for the labels
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111", ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00001 00010 00010 00100 01000 01000 10000", "+": "00000 00100 00100 11111 00100 00100 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000", "m": "00000 00000 11010 10101 10101 10101 10101",
}


class PictureError(Exception):
    pass


def fail(message):
    raise PictureError(message)


# INPUTS

def routed_drops(run, net):
    # Drop at every cell terminal of the net, from the voltages that the ir check wrote
    log = os.path.join(run, "ir", f"{net}.log")
    supply = None
    try:
        with open(log) as handle:
            for line in handle:
                found = SUPPLY_LINE.match(line.strip())
                if found:
                    supply = float(found.group(1))
    except OSError as error:
        fail(f"cannot read {log}: {error.strerror}")
    if supply is None:
        fail(f"{log} gives no supply voltage")
    path = os.path.join(run, "ir", f"{net}.voltage.csv")
    points = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            head = next(reader, None)
            if head != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected columns {head}")
            for number, row in enumerate(reader, start=2):
                try:
                    points.append((row[0], row[2], float(row[3]), float(row[4]), abs(supply - float(row[5]))))
                except (IndexError, ValueError):
                    fail(f"{path} line {number}: cannot read {row}")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not points:
        fail(f"{path} holds no voltages")
    return supply, points


def die_of(run, points):
    path = os.path.join(run, "layout", "final.def")
    try:
        with open(path) as handle:
            head = handle.read(200000)
    except OSError:
        head = ""
    units = UNITS_LINE.search(head)
    die = DIE_LINE.search(head)
    if units and die:
        scale = float(units.group(1))
        return tuple(float(v) / scale for v in die.groups())
    xs = [p[2] for p in points]
    ys = [p[3] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def estimate_points(path, parts):
    # Worst point of each line, by rail and part
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = ESTIMATE_LINE.match(line)
                if match and match.group(2) in parts:
                    found[(match.group(1), match.group(2))] = (
                        float(match.group(3)), float(match.group(4)), match.group(2), match.group(5),
                        match.group(6), float(match.group(7)), float(match.group(8)))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for net in ("VDD", "VSS"):
        for part in parts:
            if (net, part) not in found:
                fail(f"{path} has no worst point of {net} on its {part} line")
    return found


def block_instances(run, masters):
    # Instances of the hardened blocks, whose single terminal in the routed run stands for their pins
    if not masters:
        return set()
    path = os.path.join(run, "layout", "final.def")
    found = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2] in masters:
                    found.add(words[1].replace("\\", ""))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not found:
        fail(f"{path} has no instance of {', '.join(masters)}")
    return found


# PICTURE

def colour(value):
    value = min(max(value, 0.0), 1.0)
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, x1, y1, x2, y2, rgb):
        for y in range(max(y1, 0), min(y2, self.height)):
            for x in range(max(x1, 0), min(x2, self.width)):
                self.put(x, y, rgb)

    def text(self, x, y, words, rgb=(0, 0, 0), size=2):
        for character in words:
            rows = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "])).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * size, y + row * size, x + (column + 1) * size,
                                 y + (row + 1) * size, rgb)
            x += 6 * size

    def mark(self, x, y, rgb, reach=9):
        for d in range(-reach, reach + 1):
            for w in (-1, 0, 1):
                self.put(x + d, y + w, rgb)
                self.put(x + w, y + d, rgb)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def draw(path, design, net, supply, points, die, estimate, bins, zoom, blocks):
    step = max(die[2] - die[0], die[3] - die[1]) / bins
    columns = int(math.ceil((die[2] - die[0]) / step))
    lines = int(math.ceil((die[3] - die[1]) / step))
    width = columns * zoom
    height = lines * zoom
    worst = max(points, key=lambda p: p[4])
    top = 40
    canvas = Canvas(width + 2 * 20, height + top + 90)

    # drop map, the worst terminal in each bin, and empty bins beside a full one
    # take its value so that rows narrower than a bin leave no stripes
    grid = {}
    for _, _, x, y, drop in points:
        key = (min(int((x - die[0]) / step), columns - 1), min(int((die[3] - y) / step), lines - 1))
        if drop > grid.get(key, -1.0):
            grid[key] = drop
    filled = dict(grid)
    for (bx, by), drop in grid.items():
        for key in ((bx, by - 1), (bx, by + 1)):
            if key not in grid and 0 <= key[1] < lines:
                filled[key] = max(filled.get(key, 0.0), drop)
    canvas.box(20, top, 20 + width, top + height, EMPTY)
    for (bx, by), drop in filled.items():
        x = 20 + bx * zoom
        y = top + by * zoom
        canvas.box(x, y, x + zoom, y + zoom, colour(drop / worst[4]))

    # a block's one terminal as a square large enough to see
    for name, _, x, y, drop in points:
        if name in blocks:
            px = 20 + int((x - die[0]) / step * zoom)
            py = top + int((die[3] - y) / step * zoom)
            canvas.box(px - 5, py - 5, px + 6, py + 6, (0, 0, 0))
            canvas.box(px - 4, py - 4, px + 5, py + 5, colour(drop / worst[4]))

    def spot(x, y):
        return 20 + int((x - die[0]) / step * zoom), top + int((die[3] - y) / step * zoom)

    canvas.mark(*spot(worst[2], worst[3]), ROUTED_MARK)
    if estimate:
        canvas.mark(*spot(estimate[5], estimate[6]), ESTIMATE_MARK)

    # labels and scale
    canvas.text(20, 10, f"{design.upper()} {net} ROUTED DROP, WORST {worst[4] * 1e3:.2f} mV "
                        f"({100 * worst[4] / supply:.3f}%)")
    bar = top + height + 16
    for x in range(width):
        for y in range(bar, bar + 14):
            canvas.put(20 + x, y, colour(x / max(width - 1, 1)))
    canvas.text(20, bar + 20, "0 mV")
    label = f"{worst[4] * 1e3:.2f} mV"
    canvas.text(20 + width - 12 * len(label), bar + 20, label)
    canvas.box(20, bar + 44, 30, bar + 54, ROUTED_MARK)
    canvas.text(36, bar + 42, "ROUTED WORST")
    if estimate:
        canvas.box(220, bar + 44, 230, bar + 54, ESTIMATE_MARK)
        canvas.text(236, bar + 42, f"ESTIMATE WORST ({estimate[2].upper()})")
    canvas.write(path)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Routed IR drop map of the worst rail, and worst points against "
                                     "the floorplan estimate's")
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("DESIGN", "KIND", "RUN", "ESTIMATE", "PNG"),
                        help="design, slice or top, sign-off run folder, estimate report, picture to write")
    parser.add_argument("--bins", type=int, default=400, help="bins along the die's longer side")
    parser.add_argument("--zoom", type=int, default=2, help="pixels a bin")
    parser.add_argument("--block", action="append", help="master of a hardened block at the top")
    parser.add_argument("--table", help="write the table here too")
    args = parser.parse_args()

    rows = []
    try:
        for design, kind, run, estimate_path, png in args.level:
            if kind not in PARTS:
                fail(f"{design}: kind '{kind}', not slice or top")
            estimates = estimate_points(estimate_path, PARTS[kind])
            blocks = block_instances(run, args.block or []) if kind == "top" else set()
            rails = {net: routed_drops(run, net) for net in ("VDD", "VSS")}
            worst_net = max(rails, key=lambda net: max(p[4] for p in rails[net][1]))
            # the ground's own figure is 0 V, so shares are of the power rail's
            supply = max(figure for figure, _ in rails.values())
            if supply <= 0:
                fail(f"{run}: no rail has a supply above 0 V")
            for net, (_, points) in rails.items():
                if net == worst_net:
                    estimate = max((e for (n, _), e in estimates.items() if n == net), key=lambda e: e[0])
                    draw(png, design, net, supply, points, die_of(run, points), estimate, args.bins, args.zoom,
                         blocks)
                # at the top, the blocks' terminals against the top grid at their pins, and the rest
                # against the top's cells
                if kind == "slice":
                    groups = [("slice", points)]
                elif blocks:
                    groups = [("top-cells", [p for p in points if p[0] not in blocks]),
                              ("top-pins", [p for p in points if p[0] in blocks])]
                else:
                    part = max(PARTS[kind], key=lambda name: estimates[(net, name)][0])
                    groups = [(part, points)]
                for part, members in groups:
                    if not members:
                        fail(f"{run}: no {net} terminal for the {part} line")
                    worst = max(members, key=lambda p: p[4])
                    estimate = estimates[(net, part)]
                    apart = math.hypot(worst[2] - estimate[5], worst[3] - estimate[6])
                    rows.append((design, net, part, f"{worst[4] * 1e3:.2f} mV {100 * worst[4] / supply:.3f}%",
                                 f"{worst[0]} {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})",
                                 f"{estimate[0]:.2f} mV {estimate[1]:.3f}%",
                                 f"{estimate[3]} {estimate[4]} ({estimate[5]:.1f}, {estimate[6]:.1f})", f"{apart:.1f}"))
            print(f"ir picture: {design} {worst_net} in {png}")
    except PictureError as error:
        print(f"IR PICTURE FAIL: {error}")
        return 1

    head = ("Level", "Rail", "Part", "Routed worst", "Routed at", "Estimate worst", "Estimate at", "Apart (um)")
    widths = [max(len(str(r[k])) for r in rows + [head]) for k in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
