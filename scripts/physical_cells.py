#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SUPPLY_USES = ("POWER", "GROUND")


# Masters that hold no logic and have supply pins alone: fill, decap, taps
# and end caps. A routed netlist lists them with no connections.
def physical_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            if not kind or not kind.group(1).strip().startswith(PHYSICAL_CLASSES):
                continue
            uses = re.findall(r"^\s*PIN \S+\s*$.*?USE (\w+)", body, re.M | re.S)
            if all(use in SUPPLY_USES for use in uses):
                masters.add(name)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    masters = sorted(physical_masters(args.lef))
    if not masters:
        print(f"physical cells: FAIL, no fill, decap or tap master in {' '.join(args.lef)}")
        return 1
    Path(args.out).write_text("".join(f"module {name} ();\nendmodule\n\n" for name in masters))
    print(f"physical cells: {len(masters)} empty modules in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
