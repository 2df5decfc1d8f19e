#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

from hold_slvt import read_lefs

BACKGROUND = (16, 16, 24)
CELLS = (88, 88, 96)
MACROS = (44, 60, 92)
MACRO_EDGE = (120, 140, 180)
DIE_EDGE = (200, 200, 200)
# Logic (new registers, gates, port buffer), repair buffers, hold buffers
GROUPS = (("logic", (255, 40, 40)), ("repair", (40, 170, 255)), ("hold", (255, 210, 0)))
MARKER_PX = 9  # each marker is at least this wide, so that one cell shows at 1800 px
SIDEWAYS = {"W", "E", "FW", "FE"}


def read_def(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    components = {}
    for match in pattern.finditer(section.group(1)):
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orient)
    return die, components


def read_listed(path):
    listed = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"cell\s+(\S+)\s", line)
        if match:
            name = match.group(1).replace("\\", "")
            listed[name] = 2 if re.fullmatch(r"hold\d+", name) else 1 if re.fullmatch(r"(rebuffer|remap)\d+", name) else 0
    return listed


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="eco_cells.txt of the ECO stage")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        sizes = {name: master["size"] for name, master in masters.items() if master["size"]}
        classes = {name: master["class"][0] for name, master in masters.items() if master["class"]}
        die, components = read_def(args.def_file)
        listed = read_listed(args.cells)
    except (OSError, ValueError, AttributeError) as error:
        print(f"eco_picture: FAIL, inputs not read ({error})")
        return 1
    if not listed:
        print(f"eco_picture: FAIL, {args.cells} lists no cells")
        return 1
    missing = sorted(name for name in listed if name not in components)
    if missing:
        print(f"eco_picture: FAIL, {len(missing)} listed cells are not placed in {args.def_file}, such as {missing[:3]}")
        return 1

    # CANVAS
    # Row 0 is the top of the die.
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def pixels(x, y, width, length):
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + width - die[0]) * scale))
        top = height - max(1, int((y + length - die[1]) * scale))
        bottom = height - int((y - die[1]) * scale)
        return slice(max(top, 0), max(bottom, top + 1)), slice(max(left, 0), right)

    def box(name):
        master, x, y, orient = components[name]
        width, length = sizes[master]
        return (x, y, length, width) if orient in SIDEWAYS else (x, y, width, length)

    # STANDARD CELLS AND MACROS
    # Fill, decap and taps are left out, so the picture shows the logic.
    for name, (master, x, y, orient) in components.items():
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        rows, columns = pixels(*box(name))
        if classes.get(master) == "BLOCK":
            image[rows, columns] = MACROS
            image[rows.start, columns] = image[rows.stop - 1, columns] = MACRO_EDGE
            image[rows, columns.start] = image[rows, columns.stop - 1] = MACRO_EDGE
        else:
            image[rows, columns] = CELLS
    image[0, :] = image[-1, :] = DIE_EDGE
    image[:, 0] = image[:, -1] = DIE_EDGE

    # CELLS OF THE ECO
    # Hold buffers go on last, over the gates they sit beside.
    counts = [0] * len(GROUPS)
    for group in range(len(GROUPS)):
        for name in sorted(name for name, kind in listed.items() if kind == group):
            x, y, width, length = box(name)
            column = int((x + width / 2 - die[0]) * scale)
            row = height - int((y + length / 2 - die[1]) * scale)
            half = MARKER_PX // 2
            image[max(row - half, 0):row + half + 1, max(column - half, 0):column + half + 1] = (0, 0, 0)
            image[max(row - half + 1, 0):row + half, max(column - half + 1, 0):column + half] = GROUPS[group][1]
            counts[group] += 1

    write_png(args.out, image)
    summary = ", ".join(f"{count} {label}" for count, (label, _) in zip(counts, GROUPS))
    print(f"eco_picture: {summary} cells marked, {args.width} x {height} px, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
