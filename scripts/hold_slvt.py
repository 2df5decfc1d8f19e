#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": [], "size": None}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = [word for word in words[1:] if word != ";"]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: component entry not understood: {' '.join(words[:6])}")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, header says {section.group(1)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-name", required=True, help="regular expression for the whole instance name")
    parser.add_argument("--slvt-suffix", default="_SL")
    parser.add_argument("--hold-limit", type=float, default=7.0)
    parser.add_argument("--hold-plan", type=float, default=5.0)
    parser.add_argument("--slvt-limit", type=float, default=32.0)
    parser.add_argument("--slvt-plan", type=float, default=25.0)
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"{args.design} hold and SLVT: FAIL, inputs not read ({error})")
        return 1

    # CELL COUNTS AND AREAS
    hold_name = re.compile(args.hold_name)
    failures = []
    cells = slvt = 0
    cell_area = hold_area = 0.0
    hold_count = 0
    unknown = set()
    for name, master in components:
        view = masters.get(master)
        if view is None or view["size"] is None:
            unknown.add(master)
            continue
        kind = view["class"]
        if kind[:1] != ["CORE"] or PHYSICAL_CLASSES & set(kind[1:]):
            continue
        area = view["size"][0] * view["size"][1]
        cells += 1
        cell_area += area
        if master.endswith(args.slvt_suffix):
            slvt += 1
        if hold_name.fullmatch(name):
            hold_count += 1
            hold_area += area
    if unknown:
        failures.append(f"{len(unknown)} masters have no LEF view with a size: {', '.join(sorted(unknown)[:5])}")
    if cells == 0:
        failures.append("no standard cells found")

    # SHARES
    hold_share = 100.0 * hold_area / cell_area if cell_area else 0.0
    slvt_share = 100.0 * slvt / cells if cells else 0.0
    print(f"{args.design}: {cells} cells, {cell_area:.1f} um2")
    print(f"{args.design}: {hold_count} hold buffers ({args.hold_name}), {hold_area:.1f} um2, "
          f"{hold_share:.2f}% of cell area (plan {args.hold_plan:g}%, limit {args.hold_limit:g}%)")
    print(f"{args.design}: {slvt} SLVT cells, {slvt_share:.2f}% of cells "
          f"(plan {args.slvt_plan:g}%, limit {args.slvt_limit:g}%)")
    if hold_share > args.hold_limit:
        failures.append(f"hold buffers take {hold_share:.2f}% of cell area, over {args.hold_limit:g}%")
    if slvt_share > args.slvt_limit:
        failures.append(f"SLVT cells are {slvt_share:.2f}% of cells, over {args.slvt_limit:g}%")
    for label, share, plan in (("hold buffer area", hold_share, args.hold_plan), ("SLVT share", slvt_share, args.slvt_plan)):
        if plan < share:
            print(f"note: {label} is over the plan of {plan:g}%")

    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "pass"
    print(f"{args.design} hold and SLVT: {verdict}, hold buffers {hold_share:.2f}% of cell area, "
          f"SLVT {slvt_share:.2f}% of cells, in {Path(args.def_file).name}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
