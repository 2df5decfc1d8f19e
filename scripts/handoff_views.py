#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import shutil
import sys
import tomllib
from collections import Counter
from pathlib import Path

from netlist import ParseError, read_verilog

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


class ViewError(Exception):
    pass


def text_of(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"missing or empty {path}")
    return path.read_text(errors="replace")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# NETLISTS
def read_module(path, name):
    try:
        modules = read_verilog(path)
    except ParseError as error:
        raise ViewError(f"{path}: {error}")
    if name not in modules:
        raise ViewError(f"{path} has no module {name}")
    return modules[name]


def unloaded_inputs(module):
    used = set()
    for _, _, connections in module.instances:
        used.update(bit for bits in connections.values() for bit in bits)
    for left, right in module.assigns:
        used.update(right)
    return {bit for bit in module.port_bits("input") if bit not in used}


# ABSTRACT
def check_lef(path, design, ports):
    text = text_of(path)
    macro = re.search(rf"^MACRO {design}\b(.*?)^END {design}\b", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {design}")
    body = macro.group(1)
    if not re.search(r"CLASS BLOCK\s*;", body):
        raise ViewError(f"{path}: {design} is not CLASS BLOCK")
    pins = dict(re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S))
    supplies = {name for name, pin in pins.items() if re.search(r"USE (POWER|GROUND)", pin)}
    if not {"VDD", "VSS"} <= supplies:
        raise ViewError(f"{path}: supply pins {sorted(supplies)}, VDD and VSS expected")
    signal = set(pins) - supplies
    if signal != set(ports):
        raise ViewError(f"{path}: pins differ from the netlist, LEF only {sorted(signal - set(ports))[:5]}, "
                        f"netlist only {sorted(set(ports) - signal)[:5]}")
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    if not set(BLOCKED_LAYERS) <= blocked:
        raise ViewError(f"{path}: no blockage on {sorted(set(BLOCKED_LAYERS) - blocked)}")
    return f"{len(signal)} signal pins, VDD and VSS, blockages on {', '.join(BLOCKED_LAYERS)}"


# TIMING VIEWS
def check_liberty(path, design, module, no_arc):
    text = text_of(path)
    if not re.search(rf"cell\s*\(\s*\"?{design}\"?\s*\)", text):
        raise ViewError(f"{path}: no cell {design}")
    condition = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text), re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    if not all(condition):
        raise ViewError(f"{path}: no operating condition")
    arcs = {}
    for name, body in re.findall(r"\n    pin\(\"([^\"]+)\"\)\s*\{(.*?)\n    \}", text, re.S):
        arcs[name] = set(re.findall(r"timing_type\s*:\s*(\w+)", body))
    if set(arcs) != set(module.port_bits()):
        raise ViewError(f"{path}: pins differ from the netlist")
    clock = arcs.get("clk", set())
    if not {"min_clock_tree_path", "max_clock_tree_path"} <= clock:
        raise ViewError(f"{path}: the clock pin carries no insertion delay")
    unloaded = unloaded_inputs(module)
    missing = []
    for bit in module.port_bits("input"):
        if bit == "clk" or bit in unloaded or re.sub(r"\[\d+\]$", "", bit) in no_arc:
            continue
        if not {"setup_rising", "hold_rising"} <= arcs[bit]:
            missing.append(bit)
    missing += [bit for bit in module.port_bits("output") if "rising_edge" not in arcs[bit]]
    if missing:
        raise ViewError(f"{path}: no timing arc on {len(missing)} ports, first {missing[:5]}")
    voltage, temperature = (float(match.group(1)) for match in condition)
    return (voltage, temperature), f"{voltage:.2f} V, {temperature:g} C, {len(unloaded)} unloaded inputs without arcs"


# PARASITICS
# One extraction serves every corner only while the rules hold one corner.
def rule_corners(path):
    return len(re.findall(r"^DensityModel\s+\d+", text_of(path), re.M))


def check_spef(path, design):
    with open(path, errors="replace") as handle:
        head = "".join(handle.readline() for _ in range(20))
    if f'*DESIGN "{design}"' not in head:
        raise ViewError(f"{path}: not a SPEF of {design}")


# CONSTRAINTS
def check_sdc(path, design):
    text = text_of(path)
    if not re.search(rf"^current_design {design}\s*$", text, re.M):
        raise ViewError(f"{path}: not written for {design}")
    if not re.search(r"^create_clock .*\[get_ports \{?clk\}?\]", text, re.M):
        raise ViewError(f"{path}: no clock on clk")
    if re.search(r"^\s*source\b", text, re.M):
        raise ViewError(f"{path}: sources another file")


# LAYOUT
def gds_counts(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return sum(1 for _ in cell.each_inst()), shapes


def check_gds(engine_gds, top_gds, engine, top, copies):
    import klayout.db as db

    engine_layout, top_layout = db.Layout(), db.Layout()
    engine_layout.read(str(engine_gds))
    top_layout.read(str(top_gds))
    if [cell.name for cell in engine_layout.top_cells()] != [engine]:
        raise ViewError(f"{engine_gds}: top cell is not {engine}")
    if [cell.name for cell in top_layout.top_cells()] != [top]:
        raise ViewError(f"{top_gds}: top cell is not {top}")
    alone, merged = gds_counts(engine_layout, engine), gds_counts(top_layout, engine)
    if merged is None or merged != alone or alone == (0, 0):
        raise ViewError(f"{top_gds}: {engine} holds {merged} instances and shapes, its own GDS {alone}")
    placed = sum(1 for instance in top_layout.top_cell().each_inst()
                 if top_layout.cell(instance.cell_index).name == engine)
    if placed != copies:
        raise ViewError(f"{top_gds}: {placed} copies of {engine}, {copies} expected")
    return f"{engine} with {alone[0]} instances and {alone[1]} shapes, placed {placed} times in {top}"


def check_def(path, design, engine, copies):
    text = text_of(path)
    if not re.search(rf"^DESIGN {design} ;", text, re.M):
        raise ViewError(f"{path}: not a DEF of {design}")
    placed = len(re.findall(rf"^\s*- \S+ {engine}\b", text, re.M))
    if placed != copies:
        raise ViewError(f"{path}: {placed} components of {engine}, {copies} expected")


# BUMPS
def read_bumps(path, committed):
    sites = []
    for number, line in enumerate(text_of(path).splitlines(), 1):
        words = line.split()
        if len(words) != 4:
            raise ViewError(f"{path} line {number} not understood")
        sites.append((words[0], words[1], round(float(words[2]), 3), round(float(words[3]), 3)))
    nets = Counter(site[0] for site in sites)
    if set(nets) != {"VDD", "VSS"}:
        raise ViewError(f"{path}: bumps on {sorted(nets)}, VDD and VSS expected")
    with open(committed, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    listed = {(net, layer, round(x, 3), round(y, 3)) for net, points in sources.items() for layer, x, y in points}
    if listed != set(sites):
        raise ViewError(f"{path}: bump sites differ from {committed}")
    return f"{nets['VDD']} VDD and {nets['VSS']} VSS feed points"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--engine", default="nlf_engine")
    parser.add_argument("--top", default="nlf_top")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--rules", required=True, help="extraction rules of the final stage")
    parser.add_argument("--committed-bumps", required=True)
    parser.add_argument("--no-arc", nargs="*", default=[], help="engine input groups that the views carry no arc for")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    engine_dir, top_dir, out = Path(args.engine_dir), Path(args.top_dir), Path(args.out)
    engine, top = args.engine, args.top

    # VIEWS AND THEIR SOURCES
    views = [
        ("engine abstract", engine_dir / f"{engine}.lef", f"{engine}/{engine}.lef"),
        *[(f"engine timing {corner}", engine_dir / f"{engine}_{corner}.lib", f"{engine}/{engine}_{corner}.lib")
          for corner in CORNERS],
        ("engine netlist", engine_dir / "6_final.v", f"{engine}/{engine}.v"),
        *[(f"engine parasitics {corner}", engine_dir / "6_final.spef", f"{engine}/{engine}_{corner}.spef")
          for corner in CORNERS],
        *[(f"engine constraints {mode}", engine_dir / f"6_final.{mode}.sdc", f"{engine}/{engine}.{mode}.sdc")
          for mode in MODES],
        ("engine layout", engine_dir / "6_final.gds", f"{engine}/{engine}.gds"),
        ("top layout", top_dir / "6_final.gds", f"{top}/{top}.gds"),
        ("top placement and routing", top_dir / "6_final.def", f"{top}/{top}.def"),
        ("top netlist", top_dir / "6_final.v", f"{top}/{top}.v"),
        *[(f"top parasitics {corner}", top_dir / "6_final.spef", f"{top}/{top}_{corner}.spef") for corner in CORNERS],
        *[(f"top constraints {mode}", top_dir / f"6_final.{mode}.sdc", f"{top}/{top}.{mode}.sdc") for mode in MODES],
        ("top bump sites", top_dir / "bump_sites.txt", f"{top}/{top}.bumps.txt"),
    ]

    try:
        notes = {}
        engine_module = read_module(engine_dir / "6_final.v", engine)
        top_module = read_module(top_dir / "6_final.v", top)
        placed = sum(1 for cell, _, _ in top_module.instances if cell == engine)
        if placed != args.copies:
            raise ViewError(f"{top_dir / '6_final.v'}: {placed} instances of {engine}, {args.copies} expected")
        for view, module in (("engine netlist", engine_module), ("top netlist", top_module)):
            empty = sum(1 for _, _, pins in module.instances if not any(pins.values()))
            notes[view] = f"{len(module.instances) - empty} cells and {empty} fill and tap cells"
        notes["top netlist"] += f", {placed} of them {engine}"

        notes["engine abstract"] = check_lef(engine_dir / f"{engine}.lef", engine, engine_module.port_bits())
        conditions = {}
        for corner in CORNERS:
            conditions[corner], notes[f"engine timing {corner}"] = check_liberty(
                engine_dir / f"{engine}_{corner}.lib", engine, engine_module, set(args.no_arc))
        if len(set(conditions.values())) != len(CORNERS):
            raise ViewError(f"two timing views share one operating condition: {conditions}")

        corners = rule_corners(args.rules)
        if corners != 1:
            raise ViewError(f"{args.rules} holds {corners} corners: extract each corner, a copy no longer serves")
        for corner in CORNERS:
            notes[f"engine parasitics {corner}"] = notes[f"top parasitics {corner}"] = \
                "the final stage's one extraction, as for every corner"
        check_spef(engine_dir / "6_final.spef", engine)
        check_spef(top_dir / "6_final.spef", top)

        for mode in MODES:
            check_sdc(engine_dir / f"6_final.{mode}.sdc", engine)
            check_sdc(top_dir / f"6_final.{mode}.sdc", top)
        check_def(top_dir / "6_final.def", top, engine, args.copies)
        notes["top bump sites"] = read_bumps(top_dir / "bump_sites.txt", args.committed_bumps)
        notes["top layout"] = check_gds(engine_dir / "6_final.gds", top_dir / "6_final.gds", engine, top, args.copies)
    except (ViewError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"hand-off: FAIL, {error}")
        return 1

    # COPIES AND MANIFEST
    for level in (engine, top):
        shutil.rmtree(out / level, ignore_errors=True)
        (out / level).mkdir(parents=True)
    rows = []
    for view, source, name in views:
        shutil.copyfile(source, out / name)
        rows.append([view, name, str(source), sha256(out / name), notes.get(view, "")])
    with open(out / "manifest.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["view", "file", "source", "sha256", "note"])
        writer.writerows(rows)
    print(f"hand-off: pass, {len(views)} views in {out}")
    for _, name, _, _, note in rows:
        print(f"  {name:32} {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
