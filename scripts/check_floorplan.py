#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
PASS_CELL = re.compile(r"^(BUF|INV|HB)")


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.items.append(text)
        print(("pass  " if ok else "FAIL  ") + text)


# READERS

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "stripes": {}}
    text = Path(path).read_text()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + 270 * count_y))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x), "y": int(y),
                                          "orient": ORIENT.get(orient, orient)}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = {"master": match.group(2), "status": "UNPLACED"}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pin = design["pins"].setdefault(name, {"layers": set(), "places": [], "use": use.group(1) if use else "SIGNAL"})
        if layer:
            pin["layers"].add(layer.group(1))
        if place and layer:
            x, y = int(place.group(2)), int(place.group(3))
            rect = [int(value) for value in layer.groups()[1:]]
            pin["places"].append((x + min(rect[0], rect[2]), y + min(rect[1], rect[3]),
                                  x + max(rect[0], rect[2]), y + max(rect[1], rect[3])))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][match.group(1)] = terms
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (special.group(1).split(";\n") if special else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        pattern = r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)"
        for layer, x1, y1, x2, y2 in re.findall(pattern, entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design["stripes"].setdefault((name.group(1), layer), []).append((int(x1), int(y1), int(x2), int(y2)))
    for block in re.finditer(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        design["blockages"].append(tuple(int(value) for value in block.groups()))
    return design


# GEOMETRY

def box_of(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return (x, y, x + width, y + height)


def pin_side(place, die, dbu):
    left, lower, right, upper = place
    if lower <= die[1]:
        return "bottom"
    if upper >= die[3]:
        return "top"
    if left <= die[0]:
        return "left"
    if right >= die[2]:
        return "right"
    return "inside"


def utilization(design, masters):
    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
    return used / core_area, core


# SCAN CHAINS

def trace_chains(design, masters, chain_ports):
    connections = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            connections.setdefault(inst, {})[pin] = net

    def output_net(inst):
        pins = masters[design["components"][inst]["master"]]["pins"]
        for pin, direction in pins.items():
            if direction == "OUTPUT" and pin in connections.get(inst, {}):
                return connections[inst][pin]
        return None

    def next_stage(net, index):
        """The next chain stage behind a net, through buffers and inverters."""
        frontier = [net]
        for _ in range(64):
            ahead = []
            for current in frontier:
                terms = design["nets"].get(current, [])
                if ("PIN", f"scan_out[{index}]") in terms:
                    return "port", None, None
                for inst, pin in terms:
                    if inst == "PIN":
                        continue
                    master = design["components"][inst]["master"]
                    if pin == "SI" and SCAN_FLOP.match(master):
                        return "flop", inst, connections[inst].get("QN")
                    if masters[master]["class"] == "BLOCK" and pin.startswith("scan_in["):
                        return "block", f"{inst}/{pin}", connections[inst].get(pin.replace("scan_in", "scan_out"))
                for inst, pin in terms:
                    if inst != "PIN" and PASS_CELL.match(design["components"][inst]["master"]) \
                            and masters[design["components"][inst]["master"]]["pins"].get(pin) == "INPUT":
                        ahead.append(output_net(inst))
            frontier = [net for net in ahead if net]
        return None, None, None

    chains = {}
    for index in chain_ports:
        net = next((name for name, terms in design["nets"].items() if ("PIN", f"scan_in[{index}]") in terms), None)
        stages = []
        ends_at_port = False
        while net and len(stages) <= 100000:
            kind, stage, net = next_stage(net, index)
            if kind == "port":
                ends_at_port = True
                break
            if kind is None or stage in stages[-1:]:
                break
            stages.append(stage)
        chains[index] = (stages, ends_at_port)
    return chains


# CHECKS

def check_common(design, masters, settings, limits, failures):
    dbu = design["dbu"]
    unplaced = [name for name, c in design["components"].items() if c["status"] == "UNPLACED"]
    failures.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")

    routing = limits.get("routing", {})
    failures.check(settings.get("max_routing_layer") == routing.get("top_layer"),
                   f"top signal layer {settings.get('max_routing_layer')} is the specification's {routing.get('top_layer')}")
    signal_layers = set()
    for name, pin in design["pins"].items():
        if pin["use"] == "SIGNAL":
            signal_layers |= pin["layers"]
    top_level = int(routing.get("top_layer", "M0")[1:])
    failures.check(all(int(layer[1:]) <= top_level for layer in signal_layers),
                   f"signal pins on {sorted(signal_layers)}, none above {routing.get('top_layer')}")

    plain = [name for name, c in design["components"].items() if PLAIN_FLOP.match(c["master"])]
    failures.check(not plain, f"every plain flop has its scan twin ({len(plain)} left)")
    scan_enable = next((net for net, terms in design["nets"].items() if ("PIN", "scan_en") in terms), None)
    flops = [name for name, c in design["components"].items() if SCAN_FLOP.match(c["master"])]
    enabled = {inst for inst, pin in design["nets"].get(scan_enable, []) if pin == "SE"}
    buffered = set()
    for net, terms in design["nets"].items():
        if any(pin == "SE" for _, pin in terms) and net != scan_enable:
            buffered |= {inst for inst, pin in terms if pin == "SE"}
    failures.check(all(flop in enabled or flop in buffered for flop in flops),
                   f"every scan flop has SE on the scan enable or its buffer tree ({len(flops)} flops)")
    return flops


def check_chains(design, masters, settings, failures, flops, ports, through):
    chains = trace_chains(design, masters, ports)
    longest = int(settings.get("max_chain_length", "2000"))
    chained = set()
    for index, (members, ends_at_port) in sorted(chains.items()):
        own = [member for member in members if "/" not in member]
        chained |= set(own)
        failures.check(ends_at_port and len(members) > 0 and len(own) <= longest,
                       f"scan chain {index}: {len(members)} stages from scan_in[{index}] to scan_out[{index}]")
    failures.check(set(flops) <= chained, f"every scan flop is on a chain ({len(set(flops) - chained)} off)")
    through_chains = [index for index in through if any("/" in member for member in chains.get(index, ([], False))[0])]
    failures.check(len(through_chains) == len(through), f"{len(through_chains)} engine chains pass through the level")


def check_engine(design, masters, settings, limits, failures):
    dbu = design["dbu"]
    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    flops = check_common(design, masters, settings, limits, failures)

    target = float(settings["utilization"])
    used, core = utilization(design, masters)
    failures.check(target - 0.08 <= used <= target,
                   f"utilization {100 * used:.1f}% is within 8 points under the {100 * target:.0f}% target")

    srams = {name: c for name, c in design["components"].items() if c["master"] == settings["sram_master"]}
    failures.check(len(srams) == 2 * int(settings["sram_pairs"]), f"{len(srams)} SRAMs placed")
    orientations = settings["sram_orientations"].split()
    failures.check(all(c["orient"] in orientations and c["status"] in ("FIXED", "FIRM") for c in srams.values()),
                   f"SRAMs upright in {orientations} and fixed")
    boxes = sorted((box_of(c, masters, dbu) + (c["orient"],) for c in srams.values()), key=lambda box: box[0])
    core_top = core[3] / dbu
    failures.check(all(core_top - box[3] < 0.3 for box in boxes), "SRAMs stand along the edge away from the spine")
    channel = float(settings["sram_channel"])
    pairs_ok = True
    for left, right in zip(boxes[0::2], boxes[1::2]):
        gap = right[0] - left[2]
        pairs_ok &= left[4] == orientations[0] and right[4] == orientations[1] and abs(gap - channel) < 0.06
    failures.check(pairs_ok, f"SRAMs in mirrored pairs, pins facing {channel} um channels")

    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        for place in pin["places"]:
            sides.setdefault(pin_side(place, die, dbu), []).append(name)
    failures.check(set(sides) == {settings["pin_edge"]}, f"signal pins on the {settings['pin_edge']} edge only ({sorted(sides)})")
    span = float(settings["weight_span"])
    weight = [name for name in design["pins"] if re.match(settings["weight_pins"].replace("*", ".*") + "$", name)]
    far = [name for name in weight if min(place[0] for place in design["pins"][name]["places"]) / dbu < die_width - span]
    failures.check(weight and not far, f"{len(weight)} weight pins within {span} um of the inner end ({len(far)} outside)")
    clock_x = (design["pins"]["clk"]["places"][0][0] + design["pins"]["clk"]["places"][0][2]) / 2 / dbu
    failures.check(die_width - clock_x <= 20.0, f"clock pin {die_width - clock_x:.1f} um from the inner end")
    supply = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    failures.check(supply == {limits["routing"]["top_supply_layer"]}, f"supply pins on {sorted(supply)}")

    count = int(settings["scan_chains"].split()[1])
    check_chains(design, masters, settings, failures, flops, range(count), [])


def check_top(design, masters, settings, limits, failures):
    dbu = design["dbu"]
    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    flops = check_common(design, masters, settings, limits, failures)
    failures.check(1.55 <= die_width / die_height <= 1.67, f"die {die_width:.1f} x {die_height:.1f} um, {die_width / die_height:.2f}:1")

    engines = {name: c for name, c in design["components"].items() if c["master"] == settings["engine_master"]}
    orientations = settings["engine_orientations"].split()
    placed = {}
    for name, component in engines.items():
        quadrant = int(name[-1])
        placed[quadrant] = box_of(component, masters, dbu)
        failures.check(component["orient"] == orientations[quadrant], f"{name} in {component['orient']}")
    failures.check(sorted(placed) == [0, 1, 2, 3], f"four engines placed ({len(engines)})")
    if sorted(placed) != [0, 1, 2, 3]:
        return
    west_gap = placed[1][0] - placed[0][2]
    south_gap = placed[3][0] - placed[2][2]
    limit = float(settings["channel_width"])
    failures.check(abs(west_gap - limit) < 0.06 and abs(south_gap - limit) < 0.06,
                   f"channels {west_gap:.2f} and {south_gap:.2f} um wide, {limit} um planned")
    spine = (placed[2][3], placed[0][1])
    failures.check(placed[0][1] == placed[1][1] and placed[2][3] == placed[3][3] and spine[1] > spine[0],
                   f"spine from {spine[0]:.2f} to {spine[1]:.2f} um between the engine rows")
    blocked = [b for b in design["blockages"] if abs(b[0] / dbu - placed[0][2]) < 0.01 and abs(b[2] / dbu - placed[1][0]) < 0.01]
    failures.check(len(blocked) == 2, f"{len(blocked)} channel placement blockages")
    inside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["status"] == "UNPLACED":
            continue
        x = component["x"] / dbu
        if placed[0][2] <= x < placed[1][0] and not spine[0] <= component["y"] / dbu < spine[1]:
            inside.append(name)
    failures.check(not inside, f"no cell in the channels ({len(inside)})")

    for net in ("VDD", "VSS"):
        straps = sorted({x1 / dbu for x1, _, x2, _ in design["stripes"].get((net, "M9"), []) if x1 == x2})
        gaps = [b - a for a, b in zip(straps, straps[1:])]
        failures.check(len(straps) > 1 and max(gaps) <= 45.0,
                       f"{net} M9 straps for bump sites at most 45 um apart ({max(gaps, default=0):.1f})")
        m7 = sorted({x1 / dbu for x1, _, x2, _ in design["stripes"].get((net, "M7"), []) if x1 == x2})
        pitch = float(settings["m7_strap_pitch"])
        covered = True
        for box in placed.values():
            inside = [box[0]] + [x for x in m7 if box[0] < x < box[2]] + [box[2]]
            covered &= max(b - a for a, b in zip(inside, inside[1:])) <= pitch + 1.0
        failures.check(covered, f"{net} M7 straps every {pitch} um over every engine")

    west_edge = placed[0][0]
    lines = [c for c in design["components"].values() if c["master"] == settings["line_master"]]
    failures.check(lines and all(c["orient"] == settings["line_orientation"] and box_of(c, masters, dbu)[2] <= west_edge for c in lines),
                   f"{len(lines)} line-store SRAMs in the west strip, pins east")
    weights = [box_of(c, masters, dbu) + (c["orient"],) for c in design["components"].values() if c["master"] == settings["weight_master"]]
    failures.check(weights and all(spine[0] <= box[1] and box[3] <= spine[1] for box in weights),
                   f"{len(weights)} weight SRAMs in the spine")
    weights.sort(key=lambda box: box[0])
    pair_orientations = settings["weight_orientations"].split()
    failures.check(all(left[4] == pair_orientations[0] and right[4] == pair_orientations[1]
                       for left, right in zip(weights[0::2], weights[1::2])), "weight SRAMs in mirrored pairs")

    expected = {}
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if name.startswith("west_"):
            expected[name] = "left"
        elif name.startswith("east_"):
            expected[name] = "right"
        elif name.startswith("ring_"):
            expected[name] = "top"
        else:
            expected[name] = "bottom"
    wrong = [name for name, side in expected.items()
             if any(pin_side(place, die, dbu) != side for place in design["pins"][name]["places"])]
    failures.check(not wrong, f"pins on their edges ({len(wrong)} wrong, such as {wrong[:3]})")
    ring_far = [name for name in expected if name.startswith("ring_")
                and any(place[2] / dbu > west_edge for place in design["pins"][name]["places"])]
    failures.check(not ring_far, f"ring pins over the west strip ({len(ring_far)} outside)")
    clock_x = (design["pins"]["clk"]["places"][0][0] + design["pins"]["clk"]["places"][0][2]) / 2 / dbu
    centre = (placed[0][2] + placed[1][0]) / 2
    failures.check(abs(clock_x - centre) < 1.0, f"clock pin at {clock_x:.2f} um, channel centre {centre:.2f} um")

    own = sum(int(count) for count in settings["scan_chains"].split()[1::2])
    through = len(engines) * 8
    check_chains(design, masters, settings, failures, flops, range(through + own), range(through))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=["nlf_engine", "nlf_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default=None)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    limits_path = args.limits or f"signoff/{args.design}.limits.toml"
    for path in [args.def_file, args.settings, limits_path] + args.lef:
        if not Path(path).is_file():
            print(f"FAIL  cannot read {path}")
            return 1
    limits = tomllib.loads(Path(limits_path).read_text())
    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    failures = Failures()
    if args.design == "nlf_engine":
        check_engine(design, masters, settings, limits, failures)
    else:
        check_top(design, masters, settings, limits, failures)
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
