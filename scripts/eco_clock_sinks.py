#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

from rst_table import simple_table

CORNERS = ("SS", "FF")
PORT_SHARE = 0.05  # of the core clock period, sign-off's bar for registers on port paths
PORT_REGISTERS = re.compile(r"^u_in_dist\.port_(data\[\d+\]|valid)|^u_out_merge\.east_(data\[\d+\]|valid)")


def read_arrivals(path):
    if not Path(path).is_file():
        sys.exit(f"eco_clock_sinks: missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"eco_clock_sinks: {path} holds no sinks")
    return {row["pin"]: (row["level"], row["kind"], float(row["late_ps"])) for row in rows}


def read_new_flops(path):
    if not Path(path).is_file():
        sys.exit(f"eco_clock_sinks: missing {path}")
    flops = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "cell" and words[2].startswith("SDFH"):
            flops.append(words[1].replace("\\", ""))
    if not flops:
        sys.exit(f"eco_clock_sinks: {path} lists no new flops")
    return flops


def read_period(path):
    match = re.search(r"^set period ([0-9.]+)", Path(path).read_text(), re.M)
    if not match:
        sys.exit(f"eco_clock_sinks: no 'set period' in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="eco_cells.txt of the ECO stage")
    parser.add_argument("--arrivals", nargs=2, required=True, metavar=("SS_CSV", "FF_CSV"), help="the ECO top's flat run")
    parser.add_argument("--start", nargs=2, required=True, metavar=("SS_CSV", "FF_CSV"), help="the 1.0 top's flat run, which names its registers")
    parser.add_argument("--period-sdc", required=True)
    parser.add_argument("--append", required=True, help="document that takes the table")
    args = parser.parse_args()

    flops = read_new_flops(args.cells)
    bar = PORT_SHARE * read_period(args.period_sdc)
    misses = []
    rows = []
    for corner, after_path, before_path in zip(CORNERS, args.arrivals, args.start):
        after = read_arrivals(after_path)
        before = read_arrivals(before_path)

        # SPREAD OF THE 1.0 REGISTERS
        # The 1.0 top's own registers, as this run times them, so that both
        # sides of the comparison come from one extraction.
        spread = {}
        for pin, (level, kind, _) in before.items():
            if level == "top" and kind in ("flop", "ring_flop") and pin in after:
                late = after[pin][2]
                low, high = spread.get(kind, (late, late))
                spread[kind] = (min(low, late), max(high, late))

        # PORT REGISTERS
        ports = {pin: late for pin, (_, _, late) in after.items() if PORT_REGISTERS.match(pin)}
        mean = statistics.mean(ports.values())
        worst = max(ports, key=lambda pin: abs(ports[pin] - mean))
        if abs(ports[worst] - mean) > bar:
            misses.append(f"{corner} port register {worst} {ports[worst] - mean:+.1f} ps from the mean, bar {bar:.1f}")

        for flop in flops:
            pin = f"{flop}/CLK"
            if pin not in after:
                misses.append(f"{corner} {pin} has no clock arrival")
                continue
            _, kind, late = after[pin]
            if kind not in spread:
                misses.append(f"{corner} {pin} is a {kind} sink, and the 1.0 top has none")
                continue
            low, high = spread[kind]
            inside = low <= late <= high
            if not inside:
                misses.append(f"{corner} {pin} at {late:.1f} ps, outside {low:.1f} to {high:.1f}")
            port = f"{late - mean:+.1f}" if pin in ports else ""
            clock = "ring_clk" if kind == "ring_flop" else "clk"
            rows.append([corner, flop, clock, f"{late:.1f}", f"{low:.1f} to {high:.1f}", port])
        print(f"eco_clock_sinks: {corner} {len(ports)} port registers, mean {mean:.1f} ps, "
              f"worst {ports[worst] - mean:+.1f} ps ({worst}), bar {bar:.1f} ps")

    text = [
        "",
        f".. New registers of release 1.1, from scripts/eco_clock_sinks.py. The 1.0 range is that of the 1.0 top's own "
        f"registers of the same clock in this run; the port column is the distance from the mean of the {len(ports)} "
        f"port registers.",
        "",
        *simple_table(["corner", "register", "clock", "late (ps)", "1.0 range (ps)", "from port mean (ps)"], rows),
        "",
    ]
    with open(args.append, "a") as handle:
        handle.write("\n".join(text))
    for miss in misses:
        print(f"eco_clock_sinks: {miss}")
    print(f"eco_clock_sinks: {'FAIL' if misses else 'pass'}, {len(flops)} new registers at {len(CORNERS)} corners")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
