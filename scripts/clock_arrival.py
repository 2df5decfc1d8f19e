#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

from rst_table import simple_table

INSERTION_LIMIT = 650.0  # ps, every flop and SRAM clock pin
ENGINE_SKEW_LIMIT = 60.0  # ps, among the sinks of one engine
CHIP_SKEW_LIMIT = 120.0  # ps, among all sinks of both levels
SRAM_PINS = 49  # 48 macros, the register file with two clock pins
SRAM_TOLERANCE = 5.0  # ps, each SRAM pin from its level's flop mean
CORNERS = ("SS", "FF")

# The open row sram_clock_balance covers the SRAM pin rule at the top's
# line-store and left-halo pins, and nothing else.
OPEN_ROW = "sram_clock_balance"
OPEN_PINS = re.compile(r"u_in_dist\.u_(line|halo)\.")


def read_arrivals(path):
    if not Path(path).is_file():
        sys.exit(f"clock_arrival: missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"clock_arrival: {path} holds no sinks")
    for row in rows:
        row["late_ps"] = float(row["late_ps"])
        row["early_ps"] = float(row["early_ps"])
    srams = sum(row["kind"] == "sram" for row in rows)
    if srams != SRAM_PINS:
        sys.exit(f"clock_arrival: {path} has {srams} SRAM clock pins, not {SRAM_PINS}")
    if not any(row["kind"] == "ring_flop" for row in rows):
        sys.exit(f"clock_arrival: {path} has no ring_clk registers")
    engines = {row["level"] for row in rows if row["kind"] == "engine_pin"}
    if len(engines) != 4:
        sys.exit(f"clock_arrival: {path} has engine clock pins for {sorted(engines)}, not four engines")
    return rows


def read_record(path):
    if not Path(path).is_file():
        sys.exit(f"clock_arrival: missing {path}")
    fields = dict(line.split(None, 1) for line in Path(path).read_text().splitlines() if line.strip())
    return {key: value.strip() for key, value in fields.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", nargs=2, required=True, metavar=("SS_CSV", "FF_CSV"))
    parser.add_argument("--record", required=True, help="record of the SS flat run")
    parser.add_argument("--stage", required=True, help="layout stage of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    record = read_record(args.record)
    if record.get("top_tree") != "1":
        sys.exit("clock_arrival: the top has no clock tree in this run, so its arrivals mean nothing")
    arrivals = {corner: read_arrivals(path) for corner, path in zip(CORNERS, args.arrivals)}

    # SINK GROUPS
    levels = sorted({row["level"] for row in arrivals["SS"]}, key=lambda name: (name != "top", name))
    group_rows = []
    misses = []
    sram_misses = []
    summary = {}
    for corner in CORNERS:
        sinks = [row for row in arrivals[corner] if row["kind"] in ("flop", "sram")]
        ring = max(row["late_ps"] for row in arrivals[corner] if row["kind"] == "ring_flop")
        if ring > INSERTION_LIMIT:
            misses.append(f"{corner} ring_clk insertion {ring:.1f} ps over {INSERTION_LIMIT:.0f}")
        for level in levels:
            flops = [row["late_ps"] for row in sinks if row["level"] == level and row["kind"] == "flop"]
            sram_rows = [row for row in sinks if row["level"] == level and row["kind"] == "sram"]
            srams = [row["late_ps"] for row in sram_rows]
            spread = max(flops + srams) - min(flops + srams)
            mean = statistics.mean(flops)
            offset = max(abs(sram - mean) for sram in srams)
            for row in sram_rows:
                if abs(row["late_ps"] - mean) > SRAM_TOLERANCE:
                    waived = level == "top" and OPEN_PINS.match(row["pin"]) is not None
                    sram_misses.append((f"{corner} {level} SRAM pin {row['pin']} {row['late_ps'] - mean:+.1f} ps "
                                        f"from the flop mean, over {SRAM_TOLERANCE:.0f}", waived))
            group_rows.append([corner, level, len(flops), f"{min(flops):.1f}", f"{mean:.1f}",
                               f"{max(flops):.1f}", len(srams), f"{min(srams):.1f}", f"{max(srams):.1f}",
                               f"{offset:.1f}", f"{spread:.1f}"])
            if level != "top" and spread > ENGINE_SKEW_LIMIT:
                misses.append(f"{corner} {level} skew {spread:.1f} ps over {ENGINE_SKEW_LIMIT:.0f}")
        late = [row["late_ps"] for row in sinks]
        summary[corner] = (max(late), max(late) - min(late), ring)
        if max(late) > INSERTION_LIMIT:
            misses.append(f"{corner} insertion {max(late):.1f} ps over {INSERTION_LIMIT:.0f}")
        if max(late) - min(late) > CHIP_SKEW_LIMIT:
            misses.append(f"{corner} skew across levels {max(late) - min(late):.1f} ps over {CHIP_SKEW_LIMIT:.0f}")

    # PIN ROWS
    fast = {row["pin"]: row for row in arrivals["FF"]}
    pin_rows = []
    for row in arrivals["SS"]:
        if row["kind"] in ("flop", "ring_flop"):
            continue
        if row["pin"] not in fast:
            sys.exit(f"clock_arrival: {row['pin']} is missing at FF")
        kind = "engine clock" if row["kind"] == "engine_pin" else "SRAM"
        pin_rows.append([row["pin"], kind, f"{row['late_ps']:.1f}", f"{fast[row['pin']]['late_ps']:.1f}"])
    pin_rows.sort(key=lambda row: (row[1] != "engine clock", row[0]))

    text = [
        f".. Generated by scripts/clock_arrival.py from the flat timing of the top at {args.stage}; do not edit.",
        "",
        *simple_table(["corner", "insertion (ps)", "limit", "skew across levels (ps)", "limit", "ring_clk insertion (ps)"],
              [[corner, f"{summary[corner][0]:.1f}", f"{INSERTION_LIMIT:.0f}", f"{summary[corner][1]:.1f}",
                f"{CHIP_SKEW_LIMIT:.0f}", f"{summary[corner][2]:.1f}"] for corner in CORNERS]),
        "",
        *simple_table(["corner", "level", "flops", "min", "mean", "max", "SRAM pins", "SRAM min", "SRAM max",
                       "SRAM off mean", "skew"], group_rows),
        "",
        *simple_table(["clock pin", "kind", "SS (ps)", "FF (ps)"], pin_rows),
        "",
    ]
    Path(args.out).write_text("\n".join(text))
    for corner in CORNERS:
        print(f"clock_arrival: {corner} insertion {summary[corner][0]:.1f} ps, skew {summary[corner][1]:.1f} ps, "
              f"ring_clk insertion {summary[corner][2]:.1f} ps")
    listed = listed_open(OPEN_ROW)
    for miss in misses:
        print(f"clock_arrival: FAIL {miss}")
    failed = bool(misses)
    for miss, waived in sram_misses:
        if waived and listed:
            print(f"clock_arrival: open, listed in tb/pending as {OPEN_ROW}: {miss}")
        else:
            print(f"clock_arrival: FAIL {miss}")
            failed = True
    return 1 if failed else 0


def listed_open(key, path="tb/pending"):
    with open(path) as handle:
        return any(line.split()[:1] == [key] for line in handle)


if __name__ == "__main__":
    sys.exit(main())
