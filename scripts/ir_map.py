#!/usr/bin/env python3
"""Draw the static IR drop of one supply net as a PNG map."""

import argparse
import csv
import math
import struct
import sys
import zlib

# 5x7 glyphs, one string of five characters a row
GLYPHS = {
    " ": ["     "] * 7,
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    ".": ["     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "],
    ",": ["     ", "     ", "     ", "     ", " ##  ", "  #  ", " #   "],
    "%": ["##   ", "##  #", "   # ", "  #  ", " #   ", "#  ##", "   ##"],
    "(": ["   # ", "  #  ", " #   ", " #   ", " #   ", "  #  ", "   # "],
    ")": [" #   ", "  #  ", "   # ", "   # ", "   # ", "  #  ", " #   "],
    "-": ["     ", "     ", "     ", "#####", "     ", "     ", "     "],
    ":": ["     ", " ##  ", " ##  ", "     ", " ##  ", " ##  ", "     "],
    "A": [" ### ", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "D": ["#### ", "#   #", "#   #", "#   #", "#   #", "#   #", "#### "],
    "I": [" ### ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "R": ["#### ", "#   #", "#   #", "#### ", "# #  ", "#  # ", "#   #"],
    "S": [" ####", "#    ", "#    ", " ### ", "    #", "    #", "#### "],
    "M": ["#   #", "## ##", "# # #", "# # #", "#   #", "#   #", "#   #"],
    "W": ["#   #", "#   #", "#   #", "# # #", "# # #", "## ##", "#   #"],
    "V": ["#   #", "#   #", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "a": ["     ", "     ", " ### ", "    #", " ####", "#   #", " ####"],
    "c": ["     ", "     ", " ### ", "#    ", "#    ", "#   #", " ### "],
    "d": ["    #", "    #", " ## #", "#  ##", "#   #", "#   #", " ####"],
    "e": ["     ", "     ", " ### ", "#   #", "#####", "#    ", " ### "],
    "f": ["  ## ", " #  #", " #   ", "###  ", " #   ", " #   ", " #   "],
    "i": ["  #  ", "     ", " ##  ", "  #  ", "  #  ", "  #  ", " ### "],
    "k": ["#    ", "#    ", "#  # ", "# #  ", "##   ", "# #  ", "#  # "],
    "l": [" ##  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "m": ["     ", "     ", "## # ", "# # #", "# # #", "#   #", "#   #"],
    "n": ["     ", "     ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "o": ["     ", "     ", " ### ", "#   #", "#   #", "#   #", " ### "],
    "p": ["     ", "     ", "#### ", "#   #", "#### ", "#    ", "#    "],
    "r": ["     ", "     ", "# ## ", "##  #", "#    ", "#    ", "#    "],
    "s": ["     ", "     ", " ####", "#    ", " ### ", "    #", "#### "],
    "t": [" #   ", " #   ", "###  ", " #   ", " #   ", " #  #", "  ## "],
    "u": ["     ", "     ", "#   #", "#   #", "#   #", "#  ##", " ## #"],
    "w": ["     ", "     ", "#   #", "#   #", "# # #", "# # #", " # # "],
    "y": ["     ", "     ", "#   #", "#   #", " ####", "    #", " ### "],
    "b": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#### "],
    "g": ["     ", "     ", " ####", "#   #", " ####", "    #", " ### "],
    "h": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "j": ["   # ", "     ", "  ## ", "   # ", "   # ", "#  # ", " ##  "],
    "q": ["     ", "     ", " ####", "#   #", " ####", "    #", "    #"],
    "v": ["     ", "     ", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "x": ["     ", "     ", "#   #", " # # ", "  #  ", " # # ", "#   #"],
    "z": ["     ", "     ", "#####", "   # ", "  #  ", " #   ", "#####"],
    "_": ["     ", "     ", "     ", "     ", "     ", "     ", "#####"],
}

BACKGROUND = (32, 32, 32)
EMPTY = (72, 72, 72)
WHITE = (240, 240, 240)

# Colour ramp from no drop (dark blue) to the worst drop (red)
RAMP = [(0.0, (20, 40, 140)), (0.25, (30, 120, 220)), (0.5, (40, 190, 120)),
        (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]


def ramp(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def find_column(header, names):
    for index, title in enumerate(header):
        if title.strip().lower() in names:
            return index
    return None


def read_nodes(path):
    """Return (x, y, volts) of every node in a voltage file with X, Y and voltage columns."""
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise ValueError(f"{path} is empty")
        x_column = find_column(header, {"x", "x location", "x_um", "x (um)"})
        y_column = find_column(header, {"y", "y location", "y_um", "y (um)"})
        volt_column = find_column(header, {"voltage", "v", "volts", "voltage_v", "voltage (v)"})
        if None in (x_column, y_column, volt_column):
            raise ValueError(f"{path} has no X, Y and voltage columns in its header {header}")
        nodes = []
        for number, row in enumerate(rows, start=2):
            try:
                nodes.append((float(row[x_column]), float(row[y_column]), float(row[volt_column])))
            except (ValueError, IndexError) as error:
                raise ValueError(f"{path} line {number} cannot be read: {row}") from error
    if not nodes:
        raise ValueError(f"{path} has no nodes")
    return nodes


def draw_text(image, left, top, text, colour, scale=2):
    for character in text:
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise ValueError(f"no glyph for {character!r}")
        for row, line in enumerate(glyph):
            for column, mark in enumerate(line):
                if mark == "#":
                    for dy in range(scale):
                        for dx in range(scale):
                            image.set(left + column * scale + dx, top + row * scale + dy, colour)
        left += 6 * scale
    return left


def text_width(text, scale=2):
    return 6 * scale * len(text)


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(bytes(BACKGROUND) * width) for _ in range(height)]

    def set(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def fill(self, left, top, width, height, colour):
        for y in range(top, top + height):
            for x in range(left, left + width):
                self.set(x, y, colour)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(line) for line in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"tEXt", b"Software\x00scripts/ir_map.py"))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="voltage of each node, with X, Y (um) and voltage (V) columns")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--net", required=True, help="supply net, such as VDD or VSS")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner, in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so its drop is its rise over 0 V")
    parser.add_argument("--label", default="", help="design name for the title")
    parser.add_argument("--note", default="", help="line under the title, such as what the figure rests on")
    parser.add_argument("--map-pixels", type=int, default=720, help="length of the map's longer side")
    arguments = parser.parse_args()

    try:
        nodes = read_nodes(arguments.voltages)
    except (OSError, ValueError) as error:
        print(f"IR MAP {arguments.net}: FAIL {error}")
        return 1

    # Drop of each node
    if arguments.ground:
        drops = [(x, y, 1e3 * volts) for x, y, volts in nodes]
    else:
        drops = [(x, y, 1e3 * (arguments.supply - volts)) for x, y, volts in nodes]
    worst = max(drops, key=lambda node: node[2])
    worst_mv = max(worst[2], 0.0)
    worst_pct = 100.0 * worst_mv / (1e3 * arguments.supply)

    # Worst drop of each map pixel
    left = min(x for x, _, _ in drops)
    right = max(x for x, _, _ in drops)
    bottom = min(y for _, y, _ in drops)
    top = max(y for _, y, _ in drops)
    span = max(right - left, top - bottom, 1e-3)
    pixels_per_um = arguments.map_pixels / span
    map_width = max(1, math.ceil((right - left) * pixels_per_um) + 1)
    map_height = max(1, math.ceil((top - bottom) * pixels_per_um) + 1)
    cells = [[None] * map_width for _ in range(map_height)]
    for x, y, drop in drops:
        column = min(map_width - 1, int((x - left) * pixels_per_um))
        row = min(map_height - 1, int((top - y) * pixels_per_um))
        if cells[row][column] is None or drop > cells[row][column]:
            cells[row][column] = drop

    # Empty pixels between nodes take the worst of their close neighbours, so the rails read as areas.
    radius = max(1, round(pixels_per_um * 1.0))
    filled = [row[:] for row in cells]
    for row in range(map_height):
        for column in range(map_width):
            if cells[row][column] is not None:
                continue
            near = [cells[r][c] for r in range(max(0, row - radius), min(map_height, row + radius + 1))
                    for c in range(max(0, column - radius), min(map_width, column + radius + 1))
                    if cells[r][c] is not None]
            if near:
                filled[row][column] = max(near)

    # Layout of the picture
    margin = 20
    bar_width = 24
    bar_gap = 24
    label_width = text_width("0.000 mV")
    width = margin + map_width + bar_gap + bar_width + 8 + label_width + margin
    title = f"{arguments.label} {arguments.net} static IR drop".strip()
    summary = f"worst {worst_mv:.3f} mV ({worst_pct:.3f}% of {arguments.supply:.2f} V) at {worst[0]:.1f}, {worst[1]:.1f} um"
    lines = [title, summary] + ([arguments.note] if arguments.note else [])
    title_height = 22 * len(lines)
    width = max([width] + [margin + text_width(line) + margin for line in lines])
    height = margin + title_height + map_height + 40 + margin
    image = Image(width, height)
    for number, line in enumerate(lines):
        draw_text(image, margin, margin + 22 * number, line, WHITE)

    # Map
    map_left = margin
    map_top = margin + title_height
    scale_mv = worst_mv if worst_mv > 0 else 1.0
    for row in range(map_height):
        for column in range(map_width):
            drop = filled[row][column]
            colour = EMPTY if drop is None else ramp(drop / scale_mv)
            image.set(map_left + column, map_top + row, colour)

    # Worst node
    worst_x = map_left + min(map_width - 1, int((worst[0] - left) * pixels_per_um))
    worst_y = map_top + min(map_height - 1, int((top - worst[1]) * pixels_per_um))
    for offset in range(-6, 7):
        if abs(offset) > 1:
            image.set(worst_x + offset, worst_y, WHITE)
            image.set(worst_x, worst_y + offset, WHITE)

    # Colour scale from 0 mV at the bottom to the worst drop at the top
    bar_left = map_left + map_width + bar_gap
    for row in range(map_height):
        image.fill(bar_left, map_top + row, bar_width, 1, ramp(1.0 - row / max(1, map_height - 1)))
    draw_text(image, bar_left + bar_width + 8, map_top, f"{worst_mv:.3f} mV", WHITE)
    draw_text(image, bar_left + bar_width + 8, map_top + map_height // 2 - 7, f"{worst_mv / 2:.3f} mV", WHITE)
    draw_text(image, bar_left + bar_width + 8, map_top + map_height - 14, "0.000 mV", WHITE)

    # Length scale
    length_um = 10 ** math.floor(math.log10(span / 4))
    for step in (5, 2):
        if step * length_um <= span / 3:
            length_um *= step
            break
    bar_pixels = round(length_um * pixels_per_um)
    scale_top = map_top + map_height + 14
    image.fill(map_left, scale_top, bar_pixels, 4, WHITE)
    draw_text(image, map_left + bar_pixels + 10, scale_top - 5, f"{length_um:g} um", WHITE)

    image.write_png(arguments.png)
    print(f"IR MAP {arguments.net}: worst {worst_mv:.3f} mV, {worst_pct:.3f}% of {arguments.supply:.2f} V, "
          f"{len(nodes)} nodes, {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
