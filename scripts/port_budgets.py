#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from collections import defaultdict
from pathlib import Path

ENGINE_SHARE = 0.4  # of the period, inside the engine
TOP_SHARE = 0.6  # of the period, at the top
SHIFT_GROUPS = ("scan_en", "scan_in", "scan_out")


def read_rows(path):
    if not Path(path).is_file():
        sys.exit(f"port_budgets: missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"port_budgets: {path} is empty")
    return rows


def number(text):
    return float(text) if text not in ("", None) else None


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def shown(value):
    return "" if value is None else f"{value:.1f}"


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", nargs=2, required=True, metavar=("FUNC_CSV", "SHIFT_CSV"),
                        help="port timing of the routed engine at SS")
    parser.add_argument("--flat", nargs=4, required=True,
                        metavar=("FUNC_SS_CSV", "FUNC_FF_CSV", "SHIFT_SS_CSV", "SHIFT_FF_CSV"),
                        help="border paths of the flat runs")
    parser.add_argument("--arrivals", required=True, help="clock arrivals of the flat func run at SS")
    parser.add_argument("--stage", required=True, help="layout stage of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    engine = {}
    for path in args.engine:
        for row in read_rows(path):
            engine[(row["mode"], row["group"])] = row
    flat = {}
    for path, (mode, corner) in zip(args.flat, [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]):
        flat[(mode, corner)] = read_rows(path)

    # ENGINE MEAN CLOCK ARRIVAL
    # The engine's port budgets count from the mean arrival at its own flops,
    # midway between early and late, as its constraints do.
    arrivals = defaultdict(list)
    for row in read_rows(args.arrivals):
        if row["kind"] == "flop" and row["level"] != "top":
            arrivals[row["level"]].append((float(row["early_ps"]) + float(row["late_ps"])) / 2)
    if len(arrivals) != 4:
        sys.exit(f"port_budgets: clock arrivals for {sorted(arrivals)}, not four engines")
    means = {level: statistics.mean(values) for level, values in arrivals.items()}

    groups = sorted({group for mode, group in engine}, key=lambda group: (group.startswith("scan"), group))
    rows = []
    misses = []
    for group in groups:
        mode = "shift" if group in SHIFT_GROUPS else "func"
        if (mode, group) not in engine:
            sys.exit(f"port_budgets: no {mode} timing of the engine port group {group}")
        own = engine[(mode, group)]
        period = float(own["period_ps"])
        setup = number(own["setup_slack_ps"])
        if setup is None:
            sys.exit(f"port_budgets: {group} has no {mode} path in the engine")
        engine_used = ENGINE_SHARE * period - setup
        if setup < 0:
            misses.append(f"{group} uses {engine_used:.1f} ps of the engine's {ENGINE_SHARE * period:.1f}")

        # The top's use of the period, from the border arrival at the engine pin
        # against that engine's mean clock arrival, on the worst engine.
        top_used = []
        flat_setup = []
        flat_hold = {"SS": [], "FF": []}
        for corner in ("SS", "FF"):
            for border in flat[(mode, corner)]:
                if border["group"] != group:
                    continue
                slack = number(border["slack_ps"])
                if border["check"] == "hold":
                    flat_hold[corner].append(slack)
                    continue
                flat_setup.append(slack)
                arrival = number(border["border_arrival_ps"])
                if slack is None or arrival is None:
                    continue
                mean = means[border["engine"]]
                used = arrival - mean if border["direction"] == "input" else period + mean - arrival - slack
                top_used.append(used)
        top = max(top_used) if top_used else None
        rows.append([group, own["direction"], own["bits"], mode, f"{engine_used:.1f}", shown(top),
                     shown(worst(flat_setup)), shown(worst(flat_hold["SS"])), shown(worst(flat_hold["FF"])),
                     shown(number(own["hold_slack_ps"]))])

    header = ["group", "dir", "bits", "mode", "engine used", "top used", "flat setup", "flat hold SS",
              "flat hold FF", "engine hold"]
    text = [
        f".. Generated by scripts/port_budgets.py from the routed engine and the flat timing of the top at "
        f"{args.stage}; do not edit.",
        "",
        table(header, rows),
        "",
    ]
    Path(args.out).write_text("\n".join(text))
    for miss in misses:
        print(f"port_budgets: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
