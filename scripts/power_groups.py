#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

from rst_table import simple_table

REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Sign-off counts a buffer as clock tree when it drives only clock pins. By
# name that is the tree builder's buffers, the delay buffers that the top's
# clock balance puts in front of the engines' pins, the post-route stage's
# delay buffer ahead of the tree's root, and the drivers of the SRAM clock
# gates. Any other buffer on a clock shows as a difference against
# sign-off's groups, which fails the run.
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clock_pad|clock_delay|sram_gate_driver)")

ENABLE_SUFFIXES = ("ce_in", "en_in")  # clk with ce_in, rclk with ren_in, wclk with wen_in
FULL_RATE = 0.001  # a clock pin within 0.1% of its port's rate runs free
TOLERANCE_MW = 0.001

LIBERTY_KIND = re.compile(
    r"^\s*(cell|ff|latch|statetable|clock_gating_integrated_cell|memory|is_macro_cell)\b\s*([:(])\s*\"?([^\";)]*)",
    re.M)
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')


class PowerError(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise PowerError(f"{where}: '{text}' is not a number") from None


def need_file(path):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    return path


# REPORT

def read_report(run):
    path = need_file(run / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: {error}") from None
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict):
        raise PowerError(f"{path} has no figures section")
    if not isinstance(checks, dict) or not isinstance(checks.get("power"), dict):
        raise PowerError(f"{path} has no checks.power section")
    missing = [key for key in REPORT_FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise PowerError(f"{path}: figures lack {', '.join(missing)}")
    if checks["power"].get("status") != "pass":
        raise PowerError(f"{path}: the power check did not pass ({checks['power'].get('status')})")
    clocks = [match.group(1) for key in figures if (match := re.fullmatch(r"period_(.+)_ns", key))]
    if not clocks:
        raise PowerError(f"{path}: figures name no clock (period_CLOCK_ns)")
    return {"name": report.get("name", "?"), "top": report.get("top", "?"), "verdict": report.get("verdict", "?"),
            "figures": figures, "clocks": clocks, "notes": checks["power"].get("notes", [])}


# INSTANCES

def read_instances(run):
    path = need_file(run / "power" / "instances.tsv")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or any(column not in header for column in INSTANCE_COLUMNS):
            missing = [column for column in INSTANCE_COLUMNS if column not in (header or [])]
            raise PowerError(f"{path}: header lacks the columns {', '.join(missing)}")
        index = {column: header.index(column) for column in INSTANCE_COLUMNS}
        instances = []
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise PowerError(f"{path} line {line}: {len(row)} fields where the header has {len(header)}")
            where = f"{path} line {line}"
            instances.append({
                "name": row[index["instance"]],
                "cell": row[index["cell"]],
                "internal": number(row[index["internal_w"]], where),
                "switching": number(row[index["switching_w"]], where),
                "leakage": number(row[index["leakage_w"]], where),
                "total": number(row[index["total_w"]], where),
            })
    if not instances:
        raise PowerError(f"{path} lists no instance")
    return instances


# ACTIVITY
# Each pin's toggles a second and the fraction of the workload it was high.

def read_activity(run):
    path = need_file(run / "activity" / "activity.tcl")
    activity = {}
    with open(path) as handle:
        for line, text in enumerate(handle, start=1):
            if not text.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(text.rstrip("\n"))
            if not match:
                raise PowerError(f"{path} line {line}: cannot parse '{text.strip()[:80]}'")
            where = f"{path} line {line}"
            activity[unescape(match.group(1))] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise PowerError(f"{path} holds no activity")
    return activity


# INSTANCE POWER AS SIGN-OFF ADDS IT UP
# The static drop's scripts carry every instance's power with the fixed
# figure of each macro and the own run of each hardened block added.

def read_watts(run):
    scripts = sorted((run / "ir").glob("*.tcl"))
    if not scripts:
        raise PowerError(f"{run / 'ir'} holds no drop script with each instance's power")
    tables = {}
    for path in scripts:
        line = next((text for text in open(path) if text.startswith("set ::so::watts [list ")), None)
        if line is None:
            raise PowerError(f"{path} has no ::so::watts list")
        body = line.rstrip("\n")[len("set ::so::watts [list "):]
        if not body.endswith("]"):
            raise PowerError(f"{path}: the ::so::watts list is not closed")
        body = body[:-1]
        words = QUOTED.findall(body)
        if QUOTED.sub("", body).strip() or len(words) % 2:
            raise PowerError(f"{path}: cannot parse the ::so::watts list")
        tables[path.name] = {unescape(name): number(value, f"{path} {name}")
                             for name, value in zip(words[::2], words[1::2])}
    first, *others = tables.items()
    for name, table in others:
        if table != first[1]:
            raise PowerError(f"{run / 'ir'}: {first[0]} and {name} give different instance power")
    return first[1]


# LIBERTY

def read_library_paths(run):
    path = need_file(run / "power" / "power.tcl")
    text = path.read_text()
    here = re.search(r'^set ::so::here "([^"]*)"', text, re.M)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not libs:
        raise PowerError(f"{path} lacks ::so::here or ::so::libs")
    recorded = Path(unescape(here.group(1))).parent
    paths = []
    for name in QUOTED.findall(libs.group(1)):
        lib = Path(unescape(name))
        # A copied run still names the folder it ran in; take its own views.
        if lib.is_relative_to(recorded):
            lib = run / lib.relative_to(recorded)
        paths.append(need_file(lib))
    return paths


def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise PowerError("unbalanced braces")


def energy_unit(text, path):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(\w+)"?', text)
    farads = {"ff": 1e-15, "pf": 1e-12}
    volts = {"v": 1.0, "mv": 1e-3}
    if not capacitance or not voltage or capacitance.group(2).lower() not in farads \
            or voltage.group(2).lower() not in volts:
        raise PowerError(f"{path}: no capacitance or voltage unit to scale its energies by")
    return float(capacitance.group(1)) * farads[capacitance.group(2).lower()] \
        * (float(voltage.group(1)) * volts[voltage.group(2).lower()]) ** 2


def memory_pins(text, cell, path):
    """Clock pins with their energy an edge (J), and the input pins, of one memory cell."""
    head = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text)
    body = text[head.end() - 1:block_end(text, head.end() - 1)]
    unit = energy_unit(text, path)
    clocks, inputs = {}, []
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        group = body[match.end() - 1:block_end(body, match.end() - 1)]
        name = match.group(2)
        if re.search(r"\bdirection\s*:\s*input\b", group):
            inputs.append(name)
        if not re.search(r"\bclock\s*:\s*true\b", group):
            continue
        energies = []
        for edge in ("rise_power", "fall_power"):
            values = re.search(rf"\b{edge}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(([^)]*)\)", group)
            if not values:
                raise PowerError(f"{path}: clock pin {cell}/{name} has no {edge} table")
            table = {float(value) for value in re.findall(r"[-\d.eE+]+", values.group(1))}
            if len(table) != 1:
                raise PowerError(f"{path}: the {edge} of {cell}/{name} depends on slew, which this script does not model")
            energies.append(table.pop() * unit)
        clocks[name] = sum(energies) / 2
    if not clocks:
        raise PowerError(f"{path}: memory cell {cell} has no clock pin")
    return clocks, inputs


def read_liberty(paths, cells):
    kinds = {}
    memories = {}
    for path in paths:
        text = liberty_text(path)
        cell = None
        for match in LIBERTY_KIND.finditer(text):
            key, value = match.group(1), match.group(3).strip()
            if key == "cell" and match.group(2) == "(":
                cell = value
                kinds.setdefault(cell, "combinational")
            elif cell is None:
                continue
            elif key == "clock_gating_integrated_cell":
                kinds[cell] = "clock gate"
            elif key in ("ff", "latch", "statetable") and kinds[cell] == "combinational":
                kinds[cell] = "register"
            elif key == "memory" and match.group(2) == "(":
                kinds[cell] = "memory"
            elif key == "is_macro_cell" and value == "true" and kinds[cell] != "memory":
                kinds[cell] = "block"
        for cell in cells:
            if kinds.get(cell) == "memory" and cell not in memories:
                if re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text):
                    memories[cell] = memory_pins(text, cell, path)
    return kinds, memories


# ANALYSIS

def component(instance):
    return re.sub(r"\d+$", "", instance.split(".")[0])


def analyse(run, blocks=()):
    report = read_report(run)
    instances = read_instances(run)
    activity = read_activity(run)
    watts = read_watts(run)
    masters = {instance["cell"] for instance in instances}
    kinds, memories = read_liberty(read_library_paths(run), masters)

    ports = {}
    for clock in report["clocks"]:
        if clock not in activity:
            raise PowerError(f"{run}: the clock port {clock} has no activity")
        ports[clock] = activity[clock][0]

    groups = defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
    srams, hardened, gates, buffers = [], [], [], []
    for instance in instances:
        kind = kinds.get(instance["cell"])
        name = instance["name"]
        if kind is None:
            if instance["total"] != 0.0:
                raise PowerError(f"{run}: {name} ({instance['cell']}) draws power but has no Liberty cell")
            continue
        if kind == "combinational" and CLOCK_TREE_NAME.match(name):
            buffers.append(instance)
            kind = "clock tree"
        if kind == "clock gate":
            gates.append(instance)
            kind = "clock tree"
        if kind == "memory":
            srams.append(instance)
        elif kind == "block":
            if name not in watts:
                raise PowerError(f"{run}: hardened block {name} has no power in the drop scripts")
            hardened.append({"name": name, "cell": instance["cell"], "power": watts[name]})
            continue
        elif name in watts and abs(watts[name] - instance["total"]) * 1e3 > TOLERANCE_MW:
            raise PowerError(f"{run}: {name} draws {watts[name]} W in the drop scripts and "
                             f"{instance['total']} W in instances.tsv")
        group = groups[kind]
        group["count"] += 1
        for key in ("internal", "switching", "leakage", "total"):
            group[key] += instance[key]

    # SRAM PINS
    macros = []
    for sram in srams:
        clocks, inputs = memories[sram["cell"]]
        fixed = watts.get(sram["name"], sram["total"]) - sram["total"]
        if fixed * 1e3 < -TOLERANCE_MW:
            raise PowerError(f"{run}: {sram['name']} draws less in the drop scripts than in instances.tsv")
        pins = []
        for pin, energy in sorted(clocks.items()):
            clock_pin = f"{sram['name']}.{pin}"
            if clock_pin not in activity:
                raise PowerError(f"{run}: no activity for the SRAM clock pin {clock_pin}")
            rate = activity[clock_pin][0]
            stem = pin[:-3] if pin.endswith("clk") else pin
            enable = next((stem + suffix for suffix in ENABLE_SUFFIXES if stem + suffix in inputs), None)
            if enable is not None and f"{sram['name']}.{enable}" not in activity:
                raise PowerError(f"{run}: no activity for the SRAM enable {sram['name']}.{enable}")
            free = any(abs(rate - port) <= FULL_RATE * port for port in ports.values())
            pins.append({"pin": pin, "energy": energy, "rate": rate, "power": energy * rate, "free": free,
                         "enable": enable, "duty": activity[f"{sram['name']}.{enable}"][1] if enable else None})
        clock_power = sum(pin["power"] for pin in pins)
        if (clock_power - sram["internal"]) * 1e3 > TOLERANCE_MW:
            raise PowerError(f"{run}: {sram['name']}'s clock pins come to {clock_power} W, more than its "
                             f"internal power {sram['internal']} W (energy units?)")
        macros.append({**sram, "fixed": fixed, "pins": pins, "clock_power": clock_power})

    # CHECK AGAINST SIGN-OFF
    figures = report["figures"]
    all_cells = list(groups.values())
    macro_total = groups["memory"]["total"] + sum(macro["fixed"] for macro in macros) \
        + sum(block["power"] for block in hardened)
    ours = {
        "clock_power_mw": groups["clock tree"]["total"],
        "sequential_power_mw": groups["register"]["total"],
        "combinational_power_mw": groups["combinational"]["total"],
        "macro_power_mw": macro_total,
        "internal_power_mw": sum(group["internal"] for group in all_cells),
        "switching_power_mw": sum(group["switching"] for group in all_cells),
        "leakage_power_mw": sum(group["leakage"] for group in all_cells),
        "power_mw": sum(watts.values()),
    }
    checks = []
    for key, value in ours.items():
        difference = value * 1e3 - figures[key]
        checks.append((key, value * 1e3, figures[key], difference))
        if abs(difference) > TOLERANCE_MW:
            raise PowerError(f"{run}: {key} adds up to {value * 1e3:.4f} mW from the instances, "
                             f"sign-off reports {figures[key]:.4f} mW")
    grouped = sum(group["total"] for group in all_cells) + sum(macro["fixed"] for macro in macros) \
        + sum(block["power"] for block in hardened)
    if abs(grouped * 1e3 - figures["power_mw"]) > TOLERANCE_MW:
        raise PowerError(f"{run}: the groups add up to {grouped * 1e3:.4f} mW, not {figures['power_mw']:.4f} mW")

    # BLOCKS BY THEIR OWN RUNS
    block_runs = {}
    for result in blocks:
        block_runs[result["report"]["top"]] = result
    for block in hardened:
        result = block_runs.get(block["cell"])
        if result is None:
            raise PowerError(f"{run} holds hardened blocks ({block['cell']}): give their sign-off runs with --block")
        measured = result["report"]["figures"]["power_mw"]
        if abs(block["power"] * 1e3 - measured) > TOLERANCE_MW:
            raise PowerError(f"{run} counts {block['name']} at {block['power'] * 1e3:.4f} mW, "
                             f"its run gives {measured:.4f} mW")

    return {"run": run, "report": report, "groups": groups, "macros": macros, "hardened": hardened,
            "gates": gates, "buffers": buffers, "checks": checks, "blocks": block_runs, "ports": ports}


# GATED CLOCKS
# Each free-running SRAM clock pin takes a gate and a buffer after it, and then
# toggles only in the cycles of its enable. The gate and its buffer are taken
# at the mean of the run's own clock gates and tree buffers, which run at the
# full clock rate, so the estimate is on the high side.

def prediction(result):
    rows = defaultdict(list)
    for macro in result["macros"]:
        for pin in macro["pins"]:
            if pin["free"] and pin["enable"]:
                rows[(component(macro["name"]), macro["cell"])].append((macro, pin))
    gate_count = sum(len(pins) for pins in rows.values())
    if gate_count and not (result["gates"] and result["buffers"]):
        raise PowerError(f"{result['run']} has no clock gate or tree buffer to estimate the new gates from")
    gate_power = 0.0
    if gate_count:
        gate_power = statistics.mean(gate["total"] for gate in result["gates"]) \
            + statistics.mean(buffer["total"] for buffer in result["buffers"])
    groups = []
    for (name, cell), pins in sorted(rows.items()):
        now = sum(pin["power"] for _, pin in pins)
        gated = sum(pin["power"] * pin["duty"] for _, pin in pins)
        duties = [pin["duty"] for _, pin in pins]
        groups.append({"name": name, "cell": cell, "count": len(pins), "duty": (min(duties), max(duties)),
                       "now": now, "gated": gated, "instances": [macro["name"] for macro, _ in pins]})
    blocks = []
    for cell in sorted({block["cell"] for block in result["hardened"]}):
        count = sum(block["cell"] == cell for block in result["hardened"])
        block = result["blocks"][cell]
        blocks.append({"cell": cell, "count": count, "now": count * block["report"]["figures"]["power_mw"] / 1e3,
                       "gated": count * block["predicted"]})
    total = result["report"]["figures"]["power_mw"] / 1e3
    predicted = total - sum(group["now"] - group["gated"] for group in groups) + gate_count * gate_power \
        - sum(block["now"] - block["gated"] for block in blocks)
    return {"groups": groups, "blocks": blocks, "gate_count": gate_count, "gate_power": gate_power,
            "total": total, "predicted": predicted}


def measured_column(plan, result, measured):
    """The figures of a later run for the rows of the estimate, by instance name."""
    if measured is None:
        return None
    macros = {macro["name"]: macro for macro in measured["macros"]}
    column = {}
    for group in plan["groups"]:
        found = [macros[name] for name in group["instances"] if name in macros]
        column[group["name"], group["cell"]] = sum(macro["clock_power"] for macro in found) \
            if len(found) == len(group["instances"]) else None
    wrappers = tuple(name.rsplit(".", 1)[0] + "." for group in plan["groups"] for name in group["instances"])
    new_gates = [gate for gate in measured["gates"] if gate["name"].startswith(wrappers)]
    column["gates"] = (len(new_gates), sum(gate["total"] for gate in new_gates))
    for block in plan["blocks"]:
        column[block["cell"]] = sum(item["power"] for item in measured["hardened"] if item["cell"] == block["cell"])
    column["total"] = measured["report"]["figures"]["power_mw"] / 1e3
    return column


# TABLES

def mw(watts):
    return f"{watts * 1e3:.2f}"


def percent(fraction):
    return f"{fraction * 100:.2f}"


def group_table(result):
    groups = result["groups"]
    macros = result["macros"]
    total = result["report"]["figures"]["power_mw"] / 1e3
    clock_pins = sum(macro["clock_power"] for macro in macros)
    sram = groups["memory"]
    rows = [
        ["SRAM clock pins", sum(len(macro["pins"]) for macro in macros), mw(clock_pins)],
        ["SRAM data and control pins", len(macros), mw(sram["internal"] + sram["switching"] - clock_pins)],
    ]
    for cell in sorted({macro["cell"] for macro in macros}):
        fixed = [macro["fixed"] for macro in macros if macro["cell"] == cell]
        each = "/".join(sorted({mw(value) for value in fixed}))
        rows.append([f"SRAM fixed, {cell} ({each} mW a macro)", len(fixed), mw(sum(fixed))])
    for cell in sorted({block["cell"] for block in result["hardened"]}):
        items = [block for block in result["hardened"] if block["cell"] == cell]
        rows.append([f"{cell} (own sign-off run)", len(items), mw(sum(block["power"] for block in items))])
    for label, kind in (("registers", "register"), ("combinational logic", "combinational"),
                        ("clock tree (buffers and gates)", "clock tree")):
        rows.append([label, groups[kind]["count"], mw(groups[kind]["internal"] + groups[kind]["switching"])])
    leakage = sum(group["leakage"] for group in groups.values())
    rows.append(["leakage (cells and SRAM views)", sum(group["count"] for group in groups.values()), mw(leakage)])
    for row in rows:
        row.append(percent(float(row[2]) / 1e3 / total))
    rows.append(["total", "", mw(total), percent(1.0)])
    return ["group", "count", "power (mW)", "share (%)"], rows


def check_table(result):
    labels = {"clock_power_mw": "clock", "sequential_power_mw": "sequential",
              "combinational_power_mw": "combinational", "macro_power_mw": "macro", "internal_power_mw": "internal",
              "switching_power_mw": "switching", "leakage_power_mw": "leakage", "power_mw": "total"}
    rows = [[labels[key], f"{ours:.3f}", f"{theirs:.3f}", f"{round(difference, 4) + 0.0:+.4f}"]
            for key, ours, theirs, difference in result["checks"]]
    return ["sign-off group", "from instances (mW)", "sign-off (mW)", "difference (mW)"], rows


def sram_table(result):
    clock, port = max(result["ports"].items(), key=lambda item: item[1])
    rows = []
    for macro in sorted(result["macros"], key=lambda item: item["name"]):
        for pin in macro["pins"]:
            rows.append([macro["name"], macro["cell"], pin["pin"], percent(pin["rate"] / port), mw(pin["power"]),
                         pin["enable"] or "--", percent(pin["duty"]) if pin["duty"] is not None else "--",
                         mw(macro["fixed"])])
    return ["instance", "master", "clock pin", f"clock rate (% of {clock})", "clock pin (mW)", "enable",
            "enable high (% of time)", "fixed (mW)"], rows


def prediction_table(plan, column):
    def measured(key):
        if column is None:
            return "not run"
        value = column.get(key)
        return "--" if value is None else mw(value)

    rows = []
    for group in plan["groups"]:
        low, high = group["duty"]
        duty = percent(low) if f"{low:.4f}" == f"{high:.4f}" else f"{percent(low)} to {percent(high)}"
        rows.append([f"{group['name']} ({group['cell']})", group["count"], duty, mw(group["now"]), mw(group["gated"]),
                     measured((group["name"], group["cell"]))])
    if plan["gate_count"]:
        found = "not run" if column is None else f"{mw(column['gates'][1])} ({column['gates'][0]} gates)"
        rows.append([f"new clock gates and buffers, {plan['gate_power'] * 1e6:.1f} uW a pair",
                     plan["gate_count"], "", "0.00",
                     mw(plan["gate_count"] * plan["gate_power"]), found])
    for block in plan["blocks"]:
        rows.append([f"{block['cell']} (own runs)", block["count"], "", mw(block["now"]), mw(block["gated"]),
                     measured(block["cell"])])
    changed_now = sum(group["now"] for group in plan["groups"]) + sum(block["now"] for block in plan["blocks"])
    changed_gated = sum(group["gated"] for group in plan["groups"]) + plan["gate_count"] * plan["gate_power"] \
        + sum(block["gated"] for block in plan["blocks"])
    rest = plan["total"] - changed_now
    if column is None:
        rest_measured = "not run"
    elif any(value is None for key, value in column.items() if key != "gates"):
        rest_measured = "--"
    else:
        rest_measured = mw(column["total"] - column["gates"][1]
                           - sum(value for key, value in column.items() if key not in ("gates", "total")))
    rows.append(["rest of the level, unchanged", "", "", mw(rest), mw(rest), rest_measured])
    rows.append(["total", "", "", mw(plan["total"]), mw(plan["predicted"]), measured("total")])
    assert abs(rest + changed_gated - plan["predicted"]) < 1e-9
    return ["group", "macros", "enable high (%)", "now (mW)", "gated, estimate (mW)", "gated, measured (mW)"], rows


def tables(result, plan, column):
    name = result["report"]["name"]
    return [
        (f"Power of {name} by group on the workload", *group_table(result)),
        (f"Sign-off's groups of {name} against the instances", *check_table(result)),
        (f"SRAM clock pins and enables of {name}", *sram_table(result)),
        (f"{name} with each free-running SRAM clock gated by its enable", *prediction_table(plan, column)),
    ]


def text_output(result, plan, column):
    report = result["report"]
    figures = report["figures"]
    lines = [f"power_groups: {result['run']}: {report['name']}, {report['verdict']}, "
             f"{figures['power_mw']:.2f} mW over {figures['workload_ns'] / 1e3:.1f} us of the workload"]
    lines += [f"power_groups: note: {note}" for note in report["notes"]]
    for title, header, rows in tables(result, plan, column):
        lines += ["", title, *simple_table(header, rows)]
    if not plan["groups"]:
        lines.append("power_groups: no SRAM clock pin runs at its clock's full rate, so the estimate changes nothing")
    return "\n".join(lines)


def rst_output(result, plan, column, measured_run):
    source = f"the sign-off run of {result['report']['name']}"
    if measured_run is not None:
        source += f", with the gated figures of the later run of {measured_run['report']['name']}"
    lines = [f".. Generated by scripts/power_groups.py from {source}; do not edit.", ""]
    for title, header, rows in tables(result, plan, column):
        lines += [f".. table:: {title}", ""]
        lines += ["   " + line for line in simple_table(header, rows)]
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("--block", type=Path, action="append", default=[],
                        help="sign-off run of a hardened block inside the run")
    parser.add_argument("--measured", type=Path, help="a later run with the SRAM clocks gated")
    parser.add_argument("--measured-block", type=Path, action="append", default=[],
                        help="sign-off run of a hardened block inside the later run")
    parser.add_argument("--rst", type=Path, help="also write the tables as reStructuredText")
    args = parser.parse_args()

    try:
        blocks = []
        for path in args.block:
            block = analyse(path)
            block["predicted"] = prediction(block)["predicted"]
            blocks.append(block)
        result = analyse(args.run, blocks)
        plan = prediction(result)
        measured = None
        if args.measured:
            measured = analyse(args.measured, [analyse(path) for path in args.measured_block])
        column = measured_column(plan, result, measured)
    except PowerError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    print(text_output(result, plan, column))
    if args.rst:
        args.rst.write_text(rst_output(result, plan, column, measured))
    return 0


if __name__ == "__main__":
    sys.exit(main())
