#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from rst_table import simple_table

RUNS = ("func_SS", "func_FF", "shift_SS", "shift_FF")


def read_record(path):
    if not path.is_file():
        raise FileNotFoundError(f"missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


def value(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, help="folder of the flat runs to compare with")
    parser.add_argument("--after", type=Path, required=True, help="folder of the flat runs under check")
    args = parser.parse_args()

    try:
        after = {run: read_record(args.after / f"{run}_record.txt") for run in RUNS}
        before = {run: read_record(args.before / f"{run}_record.txt") for run in RUNS} if args.before else {}
    except FileNotFoundError as error:
        print(f"flat slack: FAIL, {error}")
        return 1

    # SLACK BY RUN AND LEVEL
    rows = []
    failures = []
    for run in RUNS:
        mode, corner = run.split("_")
        if after[run].get("top_tree") != "1":
            failures.append(f"{run} was timed without the top's clock tree")
        for key, text in after[run].items():
            if not key.endswith("_ps"):
                continue
            number = value(text)
            if number is None and text != "none_below_200":
                failures.append(f"{run} {key} is not a number ({text})")
            if key.endswith("_wns_ps") and number is not None and number < 0:
                failures.append(f"{run} {key} {number:+.1f} ps")
            check = key.split("_")[0]
            # setup at SS, hold at FF
            if key.endswith("_wns_ps") and (check == "setup") == (corner == "SS"):
                rows.append([mode, corner, key.removesuffix("_ps"), before.get(run, {}).get(key, "--"), text])

    print("\n".join(simple_table(["mode", "corner", "figure (ps)", "before", "after"], rows)))
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"flat slack: {'FAIL' if failures else 'pass'}, {len(rows)} figures of {args.after}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
