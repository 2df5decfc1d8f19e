#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

# 5 x 7 GLYPHS
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
}

# COLOUR SCALE
# Dark blue for no drop through green and yellow to dark red at the largest.
ANCHORS = np.array([
    [0.00, 20, 30, 110],
    [0.25, 30, 120, 200],
    [0.50, 60, 180, 90],
    [0.75, 240, 210, 40],
    [1.00, 170, 20, 20],
])
BACKGROUND = (235, 235, 235)
EMPTY = (90, 90, 90)
INK = (0, 0, 0)


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    channels = [np.interp(fraction, ANCHORS[:, 0], ANCHORS[:, column]) for column in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_text(image, text, x, y, scale):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = INK
        x += 6 * scale
    return x


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_points(path):
    wanted = ["Instance", "Terminal", "X location", "Y location", "Voltage"]
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [name for name in wanted if name not in (reader.fieldnames or [])]
        if missing:
            raise SystemExit(f"{path}: no column {', '.join(missing)}; is it an ir voltage file?")
        rows = [(row["Terminal"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"]), row["Instance"])
                for row in reader]
    if not rows:
        raise SystemExit(f"{path}: no points")
    nets = sorted({row[0] for row in rows})
    if len(nets) != 1:
        raise SystemExit(f"{path}: points of {nets}, one rail expected")
    points = np.array([row[1:4] for row in rows])
    return nets[0], points, [row[4] for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off ir run")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--volts", type=float, required=True, help="the rail's ideal voltage (0 for a ground rail)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply for the percentage")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size in um; default the points' extent")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour scale; default the largest")
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    parser.add_argument("--dot", type=int, default=2, help="pixels drawn round each point")
    parser.add_argument("--macros", help="instances drawn as a large square, such as hardened blocks that the solver joins at one point")
    args = parser.parse_args()
    if args.width < 1600:
        raise SystemExit("--width: at least 1600 pixels")

    net, points, instances = read_points(args.voltages)
    drop_mv = np.abs(args.volts - points[:, 2]) * 1000.0
    die_width, die_height = args.die if args.die else (points[:, 0].max(), points[:, 1].max())
    worst = int(np.argmax(drop_mv))
    top_mv = args.scale_mv if args.scale_mv else drop_mv[worst]
    if top_mv <= 0:
        raise SystemExit(f"{args.voltages}: no drop to draw")

    # PICTURE FRAME
    margin = 40
    bar_width = 40
    text_scale = 4
    title_height = 7 * text_scale + 2 * margin
    map_width = args.width - 3 * margin - bar_width - 6 * 6 * text_scale
    pixels_per_um = map_width / die_width
    map_height = int(round(die_height * pixels_per_um))
    height = title_height + map_height + margin
    image = np.full((height, args.width, 3), BACKGROUND, dtype=np.uint8)

    # DROP MAP
    # Each pixel shows the largest drop of the points on it, so a hot spot is
    # never averaged away.
    columns = np.clip((points[:, 0] * pixels_per_um).astype(int), 0, map_width - 1)
    rows = np.clip(((die_height - points[:, 1]) * pixels_per_um).astype(int), 0, map_height - 1)
    largest = np.full((map_height, map_width), -1.0)
    for dy in range(-args.dot, args.dot + 1):
        for dx in range(-args.dot, args.dot + 1):
            np.maximum.at(largest, (np.clip(rows + dy, 0, map_height - 1), np.clip(columns + dx, 0, map_width - 1)), drop_mv)
    area = np.full((map_height, map_width, 3), EMPTY, dtype=np.uint8)
    covered = largest >= 0
    area[covered] = colours(largest[covered] / top_mv)
    if args.macros:
        pattern = re.compile(args.macros)
        marked = [index for index, name in enumerate(instances) if pattern.fullmatch(name)]
        if not marked:
            raise SystemExit(f"--macros: no instance matches {args.macros}")
        for index in marked:
            row, column, size = rows[index], columns[index], 10
            area[max(row - size - 2, 0):row + size + 3, max(column - size - 2, 0):column + size + 3] = INK
            area[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = colours(drop_mv[index] / top_mv)
    image[title_height:title_height + map_height, margin:margin + map_width] = area

    # WORST POINT
    ring = 18
    centre_row = title_height + rows[worst]
    centre_column = margin + columns[worst]
    yy, xx = np.ogrid[:height, :args.width]
    distance = np.sqrt((yy - centre_row) ** 2 + (xx - centre_column) ** 2)
    image[(distance >= ring) & (distance <= ring + 3)] = INK

    # COLOUR BAR
    bar_left = 2 * margin + map_width
    fractions = np.linspace(1.0, 0.0, map_height)
    image[title_height:title_height + map_height, bar_left:bar_left + bar_width] = colours(fractions)[:, None, :]
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        row = title_height + int(round((1.0 - fraction) * (map_height - 1)))
        image[row:row + 2, bar_left + bar_width:bar_left + bar_width + 8] = INK
        label_row = min(max(row - 7 * text_scale // 2, title_height), title_height + map_height - 7 * text_scale)
        draw_text(image, f"{fraction * top_mv:.1f}", bar_left + bar_width + 12, label_row, text_scale)

    # TITLE
    percent = drop_mv[worst] / (args.supply * 1000.0) * 100.0
    title = f"{net}  MAX {drop_mv[worst]:.1f} mV ({percent:.2f}%) AT {points[worst, 0]:.1f}, {points[worst, 1]:.1f}"
    draw_text(image, title, margin, margin, text_scale)
    draw_text(image, "mV", bar_left, margin, text_scale)

    write_png(args.image, image)
    print(f"{args.image}: {net} largest drop {drop_mv[worst]:.1f} mV ({percent:.2f}%) at "
          f"({points[worst, 0]:.1f}, {points[worst, 1]:.1f}), {len(points)} points, {args.width} x {height} px")


if __name__ == "__main__":
    sys.exit(main())
