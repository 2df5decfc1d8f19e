#!/usr/bin/env python3
"""Holds a level's last flow stage to what a landing needs.

Negative slack in any scene and router violations fail unless tb/pending
lists the level's slack or routing item; unrouted nets, supply pins on no net
and illegal macros always fail.
"""
import argparse
import fnmatch
import sys


def read_record(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            figures.setdefault(words[0], []).append(" ".join(words[1:]))
    return figures


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    wanted = f"{level}:{check}"
    return any(fnmatch.fnmatchcase(wanted, key) or fnmatch.fnmatchcase(f"{wanted}:x", key) for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--record", required=True, action="append", help="records of figures, the last stage's last")
    parser.add_argument("--layout", help="counts of the routed layout, when the stage is routed")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    record = {}
    for path in args.record:
        for key, values in read_record(path).items():
            record[key] = values
    keys = pending_keys(args.pending)
    failures = []
    opened = []

    slacks = {key: float(values[-1]) for key, values in record.items() if key.endswith("_wns_ps")}
    if not slacks:
        raise SystemExit(f"{' '.join(args.record)}: no slack figures")
    negative = {key: value for key, value in slacks.items() if value < 0}
    for key, value in sorted(negative.items()):
        line = f"{key} {value:+.1f} ps"
        (opened if listed(keys, args.level, "slack") else failures).append(line)

    if args.layout:
        layout = read_record(args.layout)
        for key in ("unrouted_nets", "floating_supply_pins", "illegal_macros"):
            if key not in layout:
                raise SystemExit(f"{args.layout}: no {key}")
            if int(layout[key][-1]) != 0:
                failures.append(f"{key} {layout[key][-1]}")
        if "router_violations" not in record:
            raise SystemExit(f"{' '.join(args.record)}: no router_violations")
        violations = int(record["router_violations"][-1])
        if violations:
            line = f"router_violations {violations}"
            (opened if listed(keys, args.level, "routing") else failures).append(line)

    worst = min(slacks.values())
    for line in opened:
        print(f"{args.level}: open, listed in {args.pending}: {line}")
    for line in failures:
        print(f"{args.level}: FAIL {line}")
    verdict = "FAIL" if failures else ("OPEN" if opened else "PASS")
    print(f"{args.level}: {verdict}, worst slack {worst:+.1f} ps over {len(slacks)} figures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
