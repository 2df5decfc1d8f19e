#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import random
import subprocess
import re
import sys

WORD_BITS = 512
MASK = (1 << WORD_BITS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
MUX_CELL = "AO22x1_ASAP7_75t_R"
INVERTER_CELL = "INVx1_ASAP7_75t_R"
AND_CELL = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}
NOR_CELL = {2: "NOR2x1_ASAP7_75t_R", 3: "NOR3x1_ASAP7_75t_R"}
OR_CELL = "OR2x2_ASAP7_75t_R"
GATE_PINS = "ABCD"


# LIBERTY
def read_liberty(paths):
    """Output functions of combinational cells, and pin directions of every cell."""
    functions = {}
    directions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                sequential.add(cell)
            pins = directions.setdefault(cell, {})
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                function = re.search(r"^[^{}]*?function\s*:\s*\"([^\"]+)\"", head, re.S)
                if function and direction and direction.group(1) == "output" and cell not in sequential:
                    functions.setdefault(cell, {})[pin.group(2)] = function.group(1)
    return functions, directions, sequential


def parse_function(expression):
    """Liberty function as a nested tuple: ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b) or a pin."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^&|()']", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = ("not", factor())
        elif token == "(":
            result = disjunction()
            take()
        else:
            result = token
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def conjunction():
        result = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, factor())
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = ("xor", result, conjunction())
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, exclusive())
        return result

    return disjunction()


def smt_expression(tree, pins):
    if isinstance(tree, str):
        return pins[tree]
    operator = tree[0]
    arguments = " ".join(smt_expression(argument, pins) for argument in tree[1:])
    return f"({operator} {arguments})"


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return eval("lambda v: (" + python + ")")


# NETLIST
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.([\w$\[\]]+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)


def clean(name):
    """Name as the layout database keeps it: an escaped identifier keeps its
    brackets escaped, a bit of a bus does not."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header_end = text.index(";")
    ports = {"input": [], "output": []}
    for kind, msb, lsb, name in DECLARATION.findall(text):
        name = clean(name)
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[kind].append(f"{name}[{bit}]")
        else:
            ports[kind].append(name)
    instances = {}
    for cell, name, body in INSTANCE.findall(text[header_end:]):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            net = net.strip()
            if net.startswith("{"):
                parts = [clean(part) for part in net[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
    assigns = {clean(left): clean(right) for left, right in re.findall(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text)}
    return ports, instances, assigns


def pin_direction(directions, cell, pin):
    pins = directions.get(cell, {})
    if pin in pins:
        return pins[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    return pins.get(base)


class Design:
    def __init__(self, path, functions, directions, sequential):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = pin_direction(directions, cell, pin)
                if direction is None:
                    direction = "output" if pin in OUTPUT_PINS else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell in sequential and not cell.startswith("ICG"):
                self.registers[name] = cell
        self.compiled = {}
        self.words = {}
        self.trees = {}
        self.leaf_nets = {}

    def smt(self, net, tag, free_name, lines, defined):
        """Defines net and its cone in SMT-LIB; returns the net's symbol."""
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = f"{tag}{len(defined)}"
            if current in defined:
                stack.pop()
                continue
            if current in self.assigns:
                source = self.assigns[current]
                if source not in defined:
                    stack.append(source)
                    continue
                lines.append(f"(define-fun {symbol} () Bool {defined[source]})")
                defined[current] = symbol
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.leaf_nets[("port", current)] = (current, False)
                expression = free_name(("port", current))
            else:
                name, pin = driver
                cell, pins = self.instances[name]
                if cell.startswith("TIEHI"):
                    expression = "true"
                elif cell.startswith("TIELO"):
                    expression = "false"
                elif name in self.registers:
                    self.leaf_nets[("register", name)] = (current, pin == "QN")
                    state = free_name(("register", name))
                    expression = f"(not {state})" if pin == "QN" else state
                elif cell not in self.functions or pin not in self.functions[cell]:
                    self.leaf_nets[("macro", name, pin)] = (current, False)
                    expression = free_name(("macro", name, pin))
                else:
                    key = (cell, pin)
                    if key not in self.trees:
                        self.trees[key] = parse_function(self.functions[cell][pin])
                    inputs = set(re.findall(r"\b([A-Za-z_]\w*)\b", self.functions[cell][pin]))
                    missing = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    expression = smt_expression(self.trees[key], {input_pin: defined[pins[input_pin]] for input_pin in inputs})
            lines.append(f"(define-fun {symbol} () Bool {expression})")
            defined[current] = symbol
            stack.pop()
        return defined[net]

    def is_register(self, name):
        return name in self.registers

    def word(self, net, free, forced=None):
        """Simulated word of a net; free(key) gives the word of a free input."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current in self.assigns:
                source = self.assigns[current]
                if source in self.words:
                    self.words[current] = self.words[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.words[current] = forced.get(("port", current), free(("port", current))) if forced else free(("port", current))
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.instances[name]
            if cell.startswith("TIEHI"):
                self.words[current] = MASK
            elif cell.startswith("TIELO"):
                self.words[current] = 0
            elif name in self.registers:
                state = forced.get(("register", name), free(("register", name))) if forced else free(("register", name))
                self.words[current] = (~state & MASK) if pin == "QN" else state
            elif cell not in self.functions or pin not in self.functions[cell]:
                self.words[current] = free(("macro", name, pin))
            else:
                function = self.functions[cell][pin]
                inputs = set(re.findall(r"\b([A-Za-z_]\w*)\b", function))
                missing = [pins[input_pin] for input_pin in inputs if pins.get(input_pin) not in self.words]
                if missing:
                    stack.extend(missing)
                    continue
                key = (cell, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(function)
                values = {input_pin: self.words[pins[input_pin]] for input_pin in inputs}
                self.words[current] = self.compiled[key](values) & MASK
            stack.pop()
        return self.words[net]


class Prover:
    """Equality of a net of the new synthesis and a net of the routed design, by an SMT solver."""

    def __init__(self, new, routed, solver):
        self.new = new
        self.routed = routed
        self.solver = solver
        self.calls = 0

    def run(self, script):
        self.calls += 1
        result = subprocess.run([self.solver, "-smt2", "-T:300", "-in"], input="\n".join(script),
                                capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if not answers or "unknown" in answers:
            sys.exit(f"eco_patch: the solver gave no answer: {result.stdout[-300:]} {result.stderr[-300:]}")
        return answers, result.stdout

    def cube(self, new_net, source):
        """The condition under which source changes new_net, if it is one cube of free inputs.
        Returns (literals, value), literals as {key: (net, inverted, level)}, value the net's
        value under the condition with source set, or None."""
        names = {}
        nets = {}

        def free_name(key, fixed=None):
            if key == ("register", source):
                return fixed
            if key not in names:
                names[key] = f"free{len(names)}"
            return names[key]

        def setter(fixed):
            def name(key):
                return free_name(key, fixed)
            return name

        lines = []
        seen = {}
        for tag, fixed in (("s", "true"), ("c", "false")):
            defined = {}
            self.new.smt(new_net, tag, setter(fixed), lines, defined)
            seen[tag] = defined[new_net]
        for key in names:
            nets[key] = self.new.leaf_nets.get(key)
        declarations = [f"(declare-const {symbol} Bool)" for symbol in names.values()]
        delta = f"(xor {seen['s']} {seen['c']})"
        answers, text = self.run(declarations + lines + [f"(assert {delta})", "(check-sat)", "(get-model)"])
        if answers[0] != "sat":
            return None
        model = dict(re.findall(r"\(define-fun (free\d+) \(\) Bool\s+(true|false)\)", text))
        probes = []
        order = list(names.items())
        for key, symbol in order:
            flipped = "false" if model.get(symbol, "false") == "true" else "true"
            probes += ["(push)", f"(assert (= {symbol} {flipped}))", "(check-sat)", "(pop)"]
        answers, text = self.run(declarations + lines + [f"(assert {delta})"] + probes)
        literals = {}
        for (key, symbol), answer in zip(order, answers):
            if answer == "unsat":
                literals[key] = model.get(symbol, "false") == "true"
        if not literals:
            return None
        answers, text = self.run(declarations + lines + [f"(assert (and {delta} {seen['s']}))", "(check-sat)"])
        value = answers[0] == "sat"
        return {key: nets[key] + (level,) for key, level in literals.items()}, value

    def condition_equal(self, new_net, source, literals, routed_net=None, invert=False):
        """Whether source changes new_net exactly under the literals, and routed_net if given."""
        names = {}

        def setter(fixed):
            def name(key):
                if key == ("register", source):
                    return fixed
                if key not in names:
                    names[key] = f"free{len(names)}"
                return names[key]
            return name

        lines = []
        seen = {}
        for tag, fixed in (("s", "true"), ("c", "false")):
            defined = {}
            seen[tag] = self.new.smt(new_net, tag, setter(fixed), lines, defined)
        terms = []
        for key, (net, inverted, level) in literals.items():
            terms.append(f"(= {setter(None)(key)} {'true' if level else 'false'})")
        if routed_net is not None:
            term = self.routed.smt(routed_net, "r", setter(None), lines, {})
            terms.append(f"(not {term})" if invert else term)
        declarations = [f"(declare-const {symbol} Bool)" for symbol in names.values()]
        condition = f"(and {' '.join(terms)} true)"
        answers, text = self.run(declarations + lines + [f"(assert (distinct (xor {seen['s']} {seen['c']}) {condition}))", "(check-sat)"])
        return answers[0] == "unsat"

    def equal(self, new_net, routed_net, invert=False, cleared=()):
        names = {}

        def free_name(key):
            if key[0] == "register" and key[1] in cleared:
                return "false"
            if key not in names:
                names[key] = f"free{len(names)}"
            return names[key]

        lines = []
        left = self.new.smt(new_net, "a", free_name, lines, {})
        right = self.routed.smt(routed_net, "b", free_name, lines, {})
        if invert:
            right = f"(not {right})"
        script = [f"(declare-const {symbol} Bool)" for symbol in names.values()]
        script += lines
        script += [f"(assert (distinct {left} {right}))", "(check-sat)"]
        answers, text = self.run(script)
        return answers[0] == "unsat"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout added, as patterns")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--out", required=True, help="Tcl list of the edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions, directions, sequential = read_liberty(args.lib)
    new = Design(args.new, functions, directions, sequential)
    routed = Design(args.routed, functions, directions, sequential)

    generator = random.Random(args.seed)
    free_words = {}

    def free(key):
        if key not in free_words:
            free_words[key] = generator.getrandbits(WORD_BITS)
        return free_words[key]

    # ROUTED NETS BY WORD
    by_word = {}
    for net in list(routed.driver) + routed.ports["input"]:
        driver = routed.driver.get(net)
        if driver and routed.instances[driver[0]][0].startswith(("ICG", "TIE")):
            continue
        word = routed.word(net, free)
        if word in (0, MASK):
            continue
        by_word.setdefault(word, []).append(net)

    # CHANGED REGISTERS AND NEW REGISTERS
    added = [name for name in new.registers if name not in routed.instances]

    def leaves(net, seen=None):
        """New registers in a cone of the new synthesis."""
        seen = set() if seen is None else seen
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = new.driver.get(current)
            if driver is None:
                continue
            name, pin = driver
            if name in added:
                found.add(name)
                continue
            if name in new.registers:
                continue
            cell, pins = new.instances[name]
            stack.extend(input_net for input_pin, input_net in pins.items() if input_pin != pin)
        return found

    changed = []
    for name in new.registers:
        if name not in routed.instances:
            continue
        new_pins = new.instances[name][1]
        routed_pins = routed.instances[name][1]
        for pin in ("D", "RESETN", "SETN"):
            if pin not in new_pins:
                continue
            if leaves(new_pins[pin]) or new.word(new_pins[pin], free) != routed.word(routed_pins[pin], free):
                changed.append((name, pin))
    outputs_changed = [port for port in new.ports["output"]
                       if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted)
                       and new.word(port, free) != routed.word(port, free)]
    if outputs_changed:
        sys.exit(f"eco_patch: output ports changed outside registers: {outputs_changed[:5]}")

    # COPY OF CONES
    cells = []
    count = [0]
    copied = {}

    def fresh(kind):
        count[0] += 1
        return f"{args.prefix}_{kind}{count[0]}"

    prover = Prover(new, routed, args.solver)
    refuted = [0]

    # A word match is only a candidate: rare conditions (an address decode)
    # seldom show in random words, so each reuse is proved.
    def routed_net(net, word, invert):
        for candidate in by_word.get(word, [])[:8]:
            if prover.equal(net, candidate, invert):
                return candidate
            refuted[0] += 1
        return None

    def copy(net):
        if net in copied:
            return copied[net]
        driver = new.driver.get(net)
        if driver and driver[0] in added:
            result = ("register", driver[0], driver[1])
            copied[net] = result
            return result
        word = new.word(net, free)
        found = routed_net(net, word, False)
        if found is not None:
            copied[net] = ("net", found)
            return copied[net]
        complement = routed_net(net, ~word & MASK, True)
        if complement is not None:
            output = fresh("n")
            cells.append((fresh("g"), INVERTER_CELL, {"A": ("net", complement), "Y": ("new", output)}))
            copied[net] = ("new", output)
            return copied[net]
        if driver is None:
            sys.exit(f"eco_patch: no source for {net} in the routed design")
        name, pin = driver
        cell, pins = new.instances[name]
        if cell not in functions:
            sys.exit(f"eco_patch: {net} comes from {cell} {name}, which cannot be copied")
        output = fresh("n")
        connections = {pin: ("new", output)}
        copied[net] = ("new", output)
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                connections[input_pin] = copy(input_net)
        cells.append((fresh("g"), cell, connections))
        return copied[net]

    # NEW REGISTERS
    flops = []
    for name in sorted(added):
        cell, pins = new.instances[name]
        clock = pins["CLK"]
        clock_driver = new.driver.get(clock)
        source = clock if clock_driver is None else clock_driver[0]
        flops.append((name, cell, source, {pin: net for pin, net in pins.items() if pin != "CLK"}))
    flop_inputs = {}
    for name, cell, source, pins in flops:
        flop_inputs[name] = {pin: copy(net) for pin, net in pins.items() if pin not in ("QN", "Q")}

    # CONDITION PATCH
    # Where one new register changes a cone under a single cube of free
    # inputs, the old cone stays and only the cube is added: new D is the old
    # D forced to the value that the new cone gives under the cube.
    def and_tree(signals):
        while len(signals) > 1:
            group, signals = signals[:4], signals[4:]
            output = ("new", fresh("n"))
            pins = {GATE_PINS[index]: signal for index, signal in enumerate(group)}
            pins["Y"] = output
            cells.append((fresh("g"), AND_CELL[len(group)], pins))
            signals.append(output)
        return signals[0]

    # The rest of the condition, once the cube holds, may be a net of the
    # routed design (a reset that scan mode holds off, say). Words taken with
    # the cube forced find it, and a proof confirms it.
    def residual(new_net, source, literals):
        forced = {key: (MASK if level else 0) for key, (net, inverted, level) in literals.items()}
        words = []
        for level in (MASK, 0):
            forced[("register", source)] = level
            new.words.clear()
            words.append(new.word(new_net, free, forced))
        new.words.clear()
        word = words[0] ^ words[1]
        for candidate_word, invert in ((word, False), (~word & MASK, True)):
            for candidate in by_word.get(candidate_word, [])[:8]:
                if prover.condition_equal(new_net, source, literals, candidate, invert):
                    return candidate, invert
        return None

    def condition_patch(source, literals, value, old, extra=None):
        high = []
        low = [("register", source, "QN")]
        for key, (net, inverted, level) in sorted(literals.items()):
            signal = copy(net)
            (high if level != inverted else low).append(signal)
        if extra is not None:
            (low if extra[1] else high).append(("net", extra[0]))
        while low:
            group, low = low[:3], low[3:]
            if len(group) == 1:
                output = ("new", fresh("n"))
                cells.append((fresh("g"), INVERTER_CELL, {"A": group[0], "Y": output}))
            else:
                output = ("new", fresh("n"))
                pins = {GATE_PINS[index]: signal for index, signal in enumerate(group)}
                pins["Y"] = output
                cells.append((fresh("g"), NOR_CELL[len(group)], pins))
            high.append(output)
        condition = and_tree(high)
        output = ("new", fresh("n"))
        if value:
            cells.append((fresh("g"), OR_CELL, {"A": old, "B": condition, "Y": output}))
        else:
            clear = ("new", fresh("n"))
            cells.append((fresh("g"), INVERTER_CELL, {"A": condition, "Y": clear}))
            cells.append((fresh("g"), AND_CELL[2], {"A": old, "B": clear, "Y": output}))
        return output

    # CHANGED REGISTERS
    # new D = selector ? copy : old D. The selector is the OR of the new
    # registers that the new cone reads, and with all of them clear the new
    # cone must equal the old one.
    rewires = []
    selectors = {}
    for name, pin in changed:
        new_net = new.instances[name][1][pin]
        routed_old = routed.instances[name][1][pin]
        sources = sorted(leaves(new_net))
        if not sources:
            sys.exit(f"eco_patch: {name}/{pin} changed without a new register in its cone")
        if not prover.equal(new_net, routed_old, cleared=set(sources)):
            sys.exit(f"eco_patch: {name}/{pin} differs from its old function with {sources} clear")
        if len(sources) == 1:
            found = prover.cube(new_net, sources[0])
            if found is not None:
                literals, value = found
                exact = prover.condition_equal(new_net, sources[0], literals)
                extra = None if exact else residual(new_net, sources[0], literals)
                if exact or extra is not None:
                    rewires.append((name, pin, condition_patch(sources[0], literals, value, ("net", routed_old), extra)))
                    continue
        patched = copy(new_net)
        key = tuple(sources)
        if key not in selectors:
            # QN of each source is low when it is set, so the AND of the QNs
            # is the selector's complement.
            clear = ("new", fresh("n"))
            inputs = [("register", source, "QN") for source in sources]
            if len(inputs) == 1:
                cells.append((fresh("g"), "BUFx2_ASAP7_75t_R", {"A": inputs[0], "Y": clear}))
            else:
                and_pins = {GATE_PINS[index]: source for index, source in enumerate(inputs)}
                and_pins["Y"] = clear
                cells.append((fresh("g"), AND_CELL[len(inputs)], and_pins))
            active = ("new", fresh("n"))
            cells.append((fresh("g"), INVERTER_CELL, {"A": clear, "Y": active}))
            selectors[key] = (active, clear)
        active, clear = selectors[key]
        output = ("new", fresh("n"))
        cells.append((fresh("g"), MUX_CELL, {"A1": active, "A2": patched, "B1": clear, "B2": ("net", routed_old), "Y": output}))
        rewires.append((name, pin, output))

    # TCL LIST
    def value(item):
        if item[0] in ("net", "new"):
            return "{" + item[0] + " " + item[1] + "}"
        return "{register " + item[1] + " " + item[2] + "}"

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the synthesis of the changed RTL.\n")
        handle.write("set eco_flops {\n")
        for name, cell, source, pins in flops:
            inputs = " ".join(f"{pin} {value(item)}" for pin, item in sorted(flop_inputs[name].items()))
            handle.write(f"  {{{{{name}}} {cell} {{{source}}} {{{inputs}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for name, cell, connections in cells:
            pins = " ".join(f"{pin} {value(item)}" for pin, item in sorted(connections.items()))
            handle.write(f"  {{{name} {cell} {{{pins}}}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for name, pin, item in rewires:
            handle.write(f"  {{{{{name}}} {pin} {value(item)}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"new registers {len(added)}\n")
        for name, cell, source, pins in flops:
            handle.write(f"  {name} {cell} clock {source}\n")
        handle.write(f"changed registers {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"new gates {len(cells)}\n")
        for name, cell, connections in cells:
            handle.write(f"  {name} {cell}\n")
        handle.write(f"proofs {prover.calls}, word matches refuted {refuted[0]}\n")
    print(f"eco_patch: {len(added)} new registers, {len(changed)} changed, {len(cells)} new gates, "
          f"{prover.calls} proofs, {refuted[0]} word matches refuted")


if __name__ == "__main__":
    main()
