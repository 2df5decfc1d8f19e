#!/usr/bin/env python3
"""Sums the routed length of a level's clock nets by layer from its DEF."""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def segments(text):
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)((?:\s+\([^)]*\)|\s+(?!NEW\b|ROUTED\b|MASK\b)[A-Za-z_]\w*|\s+MASK\s+\d+)*)", text):
        layer = match.group(1)
        points = POINT.findall(match.group(2))
        x_prev = y_prev = None
        for x, y in points:
            x = x_prev if x == "*" else int(x)
            y = y_prev if y == "*" else int(y)
            if x_prev is not None:
                yield layer, abs(x - x_prev) + abs(y - y_prev)
            x_prev, y_prev = x, y


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: clock_layers.py DEF")
    units = None
    lengths = {}
    nets = 0
    in_nets = False
    current = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                current.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(current)
                    current = []
                    if "+ USE CLOCK" not in text:
                        continue
                    nets += 1
                    for layer, length in segments(text):
                        lengths[layer] = lengths.get(layer, 0) + length
    if units is None or not nets:
        raise SystemExit(f"{sys.argv[1]}: no units or no clock nets found")
    total = sum(lengths.values())
    print(f"clock nets {nets}, routed length {total / units:.0f} um")
    for layer in sorted(lengths, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        print(f"{layer} {lengths[layer] / units:.0f} um {100 * lengths[layer] / total:.1f}%")


if __name__ == "__main__":
    main()
