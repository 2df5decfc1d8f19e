#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def main():
    run = Path(sys.argv[1])
    status = int(sys.argv[2])
    report = json.loads((run / "report.json").read_text())
    codes = [reason.get("code") for reason in report.get("reasons", [])]
    failing = report.get("diagnosis", {}).get("failing", [])

    # A proof with cloned gates gives no trace of a difference, so it ends with
    # exit 2 and the reason unmatched-registers, after naming the points that
    # differ. That counts as found. A run out of budget does not.
    found = status == 1 or (status == 2 and codes == ["unmatched-registers"] and failing)
    for point in failing[:4]:
        print(f"differs: {point['candidate']}")
    print(f"{run.name}: exit {status}, {', '.join(codes) or 'no reason'}, {'found' if found else 'not found'}")
    sys.exit(0 if found else 1)


if __name__ == "__main__":
    main()
