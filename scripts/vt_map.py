#!/usr/bin/env python3
# ============================================================================
# vt_map.py -- placed cells coloured by threshold-voltage flavour
# ============================================================================

import argparse
import math
import struct
import sys
import zlib

# ----------------------------------------------------------------------------
# Classes and colours
# ----------------------------------------------------------------------------
FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
MACRO_PREFIXES = ("fakeram", "fakeregfile")
SWAPPED_ORIENTS = ("E", "W", "FE", "FW")
PLACEMENTS = ("PLACED", "FIXED", "COVER")

COLOURS = {
    "SLVT":     ("red",        (214, 39, 40)),
    "LVT":      ("amber",      (245, 170, 0)),
    "RVT":      ("blue",       (40, 90, 200)),
    "physical": ("light grey", (222, 222, 222)),
    "macro":    ("dark grey",  (80, 80, 80)),
}
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
DRAW_ORDER = ("physical", "RVT", "LVT", "SLVT", "macro")


class MapError(Exception):
    pass


def classify(master):
    if master.startswith(PHYSICAL_PREFIXES):
        return "physical"
    if master.startswith(MACRO_PREFIXES):
        return "macro"
    for flavour, suffix in FLAVOURS:
        if master.endswith(suffix):
            return flavour
    raise MapError(f"no Vt flavour or class for master {master}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                tokens = line.split() + [""]
                if tokens[0] == "MACRO":
                    macro = tokens[1]
                elif tokens[0] == "SIZE" and macro:
                    sizes[macro] = (float(tokens[1]), float(tokens[3]))
                elif tokens[0] == "END" and tokens[1] == macro:
                    macro = None
    return sizes


def parse_component(tokens, sizes, units):
    name, master = tokens[1], tokens[2]
    if master not in sizes:
        raise MapError(f"master {master} of {name} is in none of the LEFs")
    place = next((i for i, token in enumerate(tokens) if token in PLACEMENTS), None)
    if place is None or len(tokens) < place + 6:
        raise MapError(f"component {name} has no placement")

    x = float(tokens[place + 2]) / units
    y = float(tokens[place + 3]) / units
    width, height = sizes[master]
    if tokens[place + 5] in SWAPPED_ORIENTS:
        width, height = height, width
    return classify(master), (x, y, x + width, y + height)


def read_def(path, sizes):
    units = die = declared = None
    cells, record, closed = [], [], False
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue

            # header
            if declared is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(tokens[3])
                elif tokens[0] == "DIEAREA":
                    die = [float(token) for token in tokens if token.lstrip("-").isdigit()]
                elif tokens[0] == "COMPONENTS":
                    if units is None or die is None:
                        raise MapError("UNITS or DIEAREA missing before COMPONENTS")
                    declared = int(tokens[1])
                continue

            # components
            if tokens[:2] == ["END", "COMPONENTS"]:
                closed = True
                break
            record += tokens
            if record[-1] == ";":
                if record[0] == "-":
                    cells.append(parse_component(record, sizes, units))
                record = []

    if declared is None:
        raise MapError(f"{path} has no COMPONENTS section")
    if not closed:
        raise MapError(f"{path} ends inside the COMPONENTS section")
    if len(cells) != declared:
        raise MapError(f"COMPONENTS declares {declared} records but {len(cells)} were read")
    xs, ys = die[0::2], die[1::2]
    die_box = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    return die_box, cells


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    stride = width * 3
    raw = b"".join(b"\x00" + bytes(pixels[row * stride:(row + 1) * stride]) for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def draw(die, cells, scale):
    width = math.ceil((die[2] - die[0]) / scale)
    height = math.ceil((die[3] - die[1]) / scale)
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(left, bottom, right, top, colour):
        for row in range(height - top, height - bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    # cells, logic over physical
    rank = {kind: i for i, kind in enumerate(DRAW_ORDER)}
    for kind, box in sorted(cells, key=lambda cell: rank[cell[0]]):
        left = min(max(int((box[0] - die[0]) / scale), 0), width - 1)
        bottom = min(max(int((box[1] - die[1]) / scale), 0), height - 1)
        right = min(max(int((box[2] - die[0]) / scale), left + 1), width)
        top = min(max(int((box[3] - die[1]) / scale), bottom + 1), height)
        fill(left, bottom, right, top, COLOURS[kind][1])

    # die outline
    fill(0, 0, width, 1, OUTLINE)
    fill(0, height - 1, width, height, OUTLINE)
    fill(0, 0, 1, height, OUTLINE)
    fill(width - 1, 0, width, height, OUTLINE)
    return width, height, pixels


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Draw placed cells coloured by Vt flavour.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=0.25, help="um per pixel")
    options = parser.parse_args()

    try:
        sizes = read_sizes(options.lef)
        die, cells = read_def(options.def_path, sizes)
        width, height, pixels = draw(die, cells, options.scale)
        write_png(options.out, width, height, pixels)
    except (MapError, OSError, ValueError, IndexError) as error:
        sys.exit(f"vt_map: {error}")

    # flavour totals
    totals = {flavour: [0, 0.0] for flavour, _ in FLAVOURS}
    for kind, box in cells:
        if kind in totals:
            totals[kind][0] += 1
            totals[kind][1] += (box[2] - box[0]) * (box[3] - box[1])
    for flavour, (count, area) in totals.items():
        print(f"{flavour:<8}{count:>9}{area:>14.2f}")
    print(f"{'total':<8}{sum(t[0] for t in totals.values()):>9}"
          f"{sum(t[1] for t in totals.values()):>14.2f}")

    # legend
    for kind, (name, colour) in COLOURS.items():
        print(f"legend  {kind:<9}{name:<11}#{bytes(colour).hex()}")


if __name__ == "__main__":
    main()
