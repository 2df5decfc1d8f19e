#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import sys
from pathlib import Path

from rst_table import simple_table

ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
CHECKS = [("setup", "SS"), ("hold", "FF")]


class CheckError(Exception):
    pass


def run_name(path, suffix):
    name = Path(path).name
    if not name.endswith(suffix):
        raise CheckError(f"{path} is not a {suffix} table")
    return name[: -len(suffix)]


def read_table(path):
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


def number(text):
    return float(text) if text not in ("", None) else None


def is_port(name):
    return "/" not in name


# How much more slack the views promise than flat timing, in ps. A path that
# starts or ends at a chip port is compared at the engine pin, because the
# port's own constraint counts from the level's mean clock arrival, which
# differs between the two runs.
def optimism(check, direction, flat, model):
    flat_slack, model_slack = number(flat["slack_ps"]), number(model["slack_ps"])
    far = flat["startpoint"] if direction == "input" else flat["endpoint"]
    if not is_port(far):
        return model_slack - flat_slack
    flat_border, model_border = number(flat["border_arrival_ps"]), number(model["border_arrival_ps"])
    if flat_border is None or model_border is None:
        raise CheckError(f"{flat['engine']} {flat['group']} {check}: no border arrival")
    if direction == "input":
        if check == "setup":
            return (model_border + model_slack) - (flat_border + flat_slack)
        return (flat_border - flat_slack) - (model_border - model_slack)
    if check == "setup":
        return flat_border - model_border
    return model_border - flat_border


def compare(group, direction, check, flat_rows, model_rows, untimed):
    flat_worst = model_worst = None
    largest = None
    far_kind = "register"
    for engine in ENGINES:
        flat = flat_rows.get(engine)
        pins = [row for row in model_rows if row["engine"] == engine]
        if flat is None:
            raise CheckError(f"{engine} {group} {check}: not in the flat table")
        if not pins:
            raise CheckError(f"{engine} {group} {check}: not in the model table")
        timed = [row for row in pins if number(row["slack_ps"]) is not None]
        if number(flat["slack_ps"]) is None:
            if timed:
                raise CheckError(f"{engine} {group} {check}: timed with the views but not flat")
            continue
        far = flat["startpoint"] if direction == "input" else flat["endpoint"]
        if is_port(far):
            far_kind = "chip port"
        if not timed:
            if group in untimed:
                flat_worst = min(filter(None, [flat_worst, number(flat["slack_ps"])]))
                continue
            raise CheckError(f"{engine} {group} {check}: no path through the views")
        if is_port(far):
            key = "startpoint" if direction == "input" else "endpoint"
            matched = [row for row in timed if row[key] == far]
            if not matched:
                raise CheckError(f"{engine} {group} {check}: no path from the views to {far}")
            model = min(matched, key=lambda row: number(row["slack_ps"]))
        else:
            model = min(timed, key=lambda row: number(row["slack_ps"]))
        difference = optimism(check, direction, flat, model)
        if largest is None or abs(difference) > abs(largest):
            largest = difference
        flat_slack = number(flat["slack_ps"])
        model_slack = min(number(row["slack_ps"]) for row in timed)
        flat_worst = flat_slack if flat_worst is None else min(flat_worst, flat_slack)
        model_worst = model_slack if model_worst is None else min(model_worst, model_slack)
    return far_kind, flat_worst, model_worst, largest


def cell(value):
    return "" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", nargs="+", required=True, help="flat border tables MODE_CORNER_border.csv")
    parser.add_argument("--model", nargs="+", required=True, help="model pin tables MODE_CORNER_pins.csv")
    parser.add_argument("--setup-tolerance", type=float, required=True)
    parser.add_argument("--hold-tolerance", type=float, required=True)
    parser.add_argument("--shift-groups", nargs="*", default=["scan_*"], help="groups compared in shift, by pattern")
    parser.add_argument("--untimed", nargs="*", default=[], help="groups that the views carry no arc for")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    tolerance = {"setup": args.setup_tolerance, "hold": args.hold_tolerance}

    try:
        flat = {run_name(path, "_border.csv"): read_table(path) for path in args.flat}
        model = {run_name(path, "_pins.csv"): read_table(path) for path in args.model}
        needed = {f"{mode}_{corner}" for mode in ("func", "shift") for _, corner in CHECKS}
        for tables, kind in ((flat, "flat"), (model, "model")):
            if needed - set(tables):
                raise CheckError(f"no {kind} table for {', '.join(sorted(needed - set(tables)))}")

        directions = {row["group"]: row["direction"] for row in flat["func_SS"]}
        model_groups = {row["group"] for row in model["func_SS"]}
        if set(directions) != model_groups:
            raise CheckError(f"port groups differ: flat only {sorted(set(directions) - model_groups)}, "
                             f"views only {sorted(model_groups - set(directions))}")
        for group in args.untimed:
            if group not in directions:
                raise CheckError(f"untimed group {group} is no engine port group")

        rows, failures, largest = [], [], {"setup": 0.0, "hold": 0.0}
        for group in sorted(directions, key=lambda name: (any(fnmatch.fnmatch(name, p) for p in args.shift_groups), name)):
            direction = directions[group]
            mode = "shift" if any(fnmatch.fnmatch(group, pattern) for pattern in args.shift_groups) else "func"
            row = [group, direction, mode]
            kinds = set()
            for check, corner in CHECKS:
                run = f"{mode}_{corner}"
                flat_rows = {r["engine"]: r for r in flat[run] if r["group"] == group and r["check"] == check}
                model_rows = [r for r in model[run] if r["group"] == group and r["check"] == check]
                kind, flat_worst, model_worst, difference = compare(group, direction, check, flat_rows, model_rows,
                                                                    args.untimed)
                kinds.add(kind)
                if difference is not None:
                    largest[check] = max(largest[check], abs(difference))
                    if abs(difference) > tolerance[check]:
                        failures.append(f"{group} {check} at {corner}: {difference:+.1f} ps, tolerance {tolerance[check]:g}")
                row += [cell(flat_worst), cell(model_worst) if group not in args.untimed else "no arc",
                        f"{difference:+.1f}" if difference is not None else ""]
            row.insert(3, "chip port" if "chip port" in kinds else "register")
            rows.append(row)
    except CheckError as error:
        print(f"model check: FAIL, {error}")
        return 1

    header = ["group", "dir", "mode", "far end", "flat setup SS", "views setup SS", "difference",
              "flat hold FF", "views hold FF", "difference"]
    lines = [".. Generated by scripts/model_check.py from the flat timing and the timing with engine views of the "
             "routed top; do not edit.", ""]
    lines += simple_table(header, rows)
    lines.append("")
    summary = [[check, f"{largest[check]:.1f}", f"{tolerance[check]:g}",
                "pass" if largest[check] <= tolerance[check] else "FAIL"] for check, _ in CHECKS]
    lines += simple_table(["check", "largest difference", "tolerance", "result"], summary)
    Path(args.out).write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "pass"
    print(f"model check: {verdict}, {len(rows)} port groups, largest difference setup {largest['setup']:.1f} ps "
          f"(tolerance {args.setup_tolerance:g}), hold {largest['hold']:.1f} ps (tolerance {args.hold_tolerance:g})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
