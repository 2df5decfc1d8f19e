#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
from pathlib import Path

from netlist import ParseError, Design, evaluate, read_liberty, read_verilog
from physical_cells import physical_masters


class ChainError(Exception):
    pass


# How a cell passes scan data in shift mode, from its Liberty functions.
def stage_polarity(cell, scan_in_pin, scan_enable_pin):
    inputs = cell.inputs()
    if cell.state and cell.state[2] and scan_in_pin in inputs and scan_enable_pin in inputs:
        state, inverted, next_state = cell.state
        outputs = {}
        for data in (0, 1):
            for scan_in in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update({scan_enable_pin: 1, scan_in_pin: scan_in, "D": data})
                stored = evaluate(next_state, values)
                for pin, function in cell.functions.items():
                    variables = {state: stored}
                    if inverted:
                        variables[inverted] = 1 - stored
                    value = evaluate(function, variables)
                    outputs.setdefault(pin, set()).add((scan_in, value))
        for pin, pairs in outputs.items():
            if pairs == {(0, 0), (1, 1)}:
                return "flop", pin
            if pairs == {(0, 1), (1, 0)}:
                return "flop-inverting", pin
        return None, None
    if len(inputs) == 1 and len(cell.functions) == 1 and not cell.sequential:
        (pin, function), = cell.functions.items()
        values = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return "buffer", inputs[0]
        if values == [1, 0]:
            return "inverter", inputs[0]
    return None, None


# Every scan output traced back to its scan input, as (input bit, flops, inverting).
def trace_chains(design, block_chains, scan_in_pin, scan_enable_pin, limit=100000):
    chains = {}
    errors = {}
    polarity = {}
    outputs = [bit for bit in design.module.port_bits("output") if bit.startswith("scan_out[")]
    for output in outputs:
        net = design.port_net(output)
        flops = 0
        inverting = False
        try:
            for _ in range(limit):
                driver = design.drivers.get(net)
                if driver is None:
                    raise ChainError(f"net {net} has no driver")
                name, pin = driver
                if name == "port":
                    if not pin.startswith("scan_in["):
                        raise ChainError(f"reaches input {pin}")
                    chains[output] = (pin, flops, inverting)
                    break
                if name == "const":
                    raise ChainError(f"is tied to a constant behind net {net}")
                cell, connections = design.instances[name]
                if cell in design.blocks:
                    inner = block_chains.get(cell, {}).get(pin)
                    if inner is None:
                        raise ChainError(f"leaves {name} on {pin}, which is no scan chain of {cell}")
                    inner_input, inner_flops, inner_inverting = inner
                    flops += inner_flops
                    inverting ^= inner_inverting
                    net = connections[inner_input]
                    continue
                if cell not in polarity:
                    polarity[cell] = stage_polarity(design.cells[cell], scan_in_pin, scan_enable_pin)
                kind, through = polarity[cell]
                if kind is None or (kind.startswith("flop") and through != pin):
                    raise ChainError(f"runs into {name} ({cell}) pin {pin}, which passes no scan data")
                if kind.startswith("flop"):
                    flops += 1
                    net = connections.get(scan_in_pin)
                else:
                    net = connections.get(through)
                inverting ^= kind in ("inverter", "flop-inverting")
                if net is None:
                    raise ChainError(f"{name} has no {scan_in_pin if kind.startswith('flop') else through} connection")
            else:
                raise ChainError("does not end within the limit of stages")
        except ChainError as error:
            errors[output] = str(error)
    return chains, errors


# Fill, decap and taps carry no logic. One of them with a connection is
# no fill cell, and stops the run.
def drop_physical(module, masters):
    kept, dropped = [], 0
    for cell, name, pins in module.instances:
        if cell not in masters:
            kept.append((cell, name, pins))
        elif any(pins.values()):
            raise ChainError(f"{name} ({cell}) is a fill or tap cell with connections")
        else:
            dropped += 1
    module.instances = kept
    return dropped


def read_log(path, count):
    inputs, outputs = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or len(words[0]) != count or len(words[1]) != count:
            raise ChainError(f"{path} line {number} not understood: {line[:80]}")
        inputs.append(words[0][::-1])
        outputs.append(words[1][::-1])
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks whose chains pass through")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="kit LEF, whose fill and tap masters the netlists may hold")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--run", required=True, help="simulation command with {cycles} and {log}")
    parser.add_argument("--log", required=True)
    parser.add_argument("--scan-in-pin", default="SI")
    parser.add_argument("--scan-enable-pin", default="SE")
    args = parser.parse_args()

    # NETLIST CHAINS
    try:
        cells = read_liberty(args.lib)
        physical = physical_masters(args.lef)
        blocks = {}
        block_chains = {}
        for path in args.block:
            for module in read_verilog(path).values():
                drop_physical(module, physical)
                blocks[module.name] = module
                chains, errors = trace_chains(Design(module, cells), {}, args.scan_in_pin, args.scan_enable_pin)
                if errors:
                    raise ChainError(f"{module.name}: {'; '.join(f'{k} {v}' for k, v in errors.items())}")
                block_chains[module.name] = chains
        module = next(module for module in read_verilog(args.netlist).values() if module.name == args.design)
        dropped = drop_physical(module, physical)
        design = Design(module, cells, blocks)
    except (ParseError, ChainError, StopIteration, OSError) as error:
        print(f"{args.design} scan shift: FAIL, netlists not read ({error or 'no module ' + args.design})")
        return 1

    chains, errors = trace_chains(design, block_chains, args.scan_in_pin, args.scan_enable_pin)
    print(f"{args.netlist}: {len(module.instances)} cells, {dropped} fill and tap cells left out")
    failures = [f"{output} {reason}" for output, reason in sorted(errors.items())]
    count = len(chains) + len(errors)
    if count != args.chains:
        failures.append(f"{count} scan outputs, {args.chains} expected")
    sources = [source for source, _, _ in chains.values()]
    for source in sorted(set(source for source in sources if sources.count(source) > 1)):
        failures.append(f"{source} feeds more than one scan output")
    longest = max((flops for _, flops, _ in chains.values()), default=0)

    # SHIFT SIMULATION
    pattern = longest + 64
    cycles = longest + pattern
    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    if log.exists():
        log.unlink()
    command = args.run.format(cycles=cycles, log=log)
    passed = 0
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True)
        Path(str(log) + ".run").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise ChainError(f"simulation exited with {result.returncode}, see {log}.run")
        inputs, outputs = read_log(log, count)
        if len(inputs) != cycles:
            raise ChainError(f"{log} holds {len(inputs)} cycles, {cycles} expected")
        # The first outputs of a chain come from the flops' start state, so the
        # comparison begins once the first pattern bit has reached the output.
        for output, (source, flops, inverting) in sorted(chains.items(), key=lambda item: bit_index(item[0])):
            out_index, in_index = bit_index(output), bit_index(source)
            wrong = 0
            first_wrong = None
            for cycle in range(flops, cycles):
                expected = inputs[cycle - flops][in_index]
                if inverting:
                    expected = "1" if expected == "0" else "0"
                if outputs[cycle][out_index] != expected:
                    wrong += 1
                    first_wrong = cycle if first_wrong is None else first_wrong
            compared = cycles - flops
            parity = "inverting" if inverting else "not inverting"
            if wrong:
                failures.append(f"{output}: {wrong} of {compared} bits wrong, first in cycle {first_wrong}")
            else:
                passed += 1
            print(f"{source} -> {output}: {flops} flops, {parity}, {compared - wrong} of {compared} bits right")
    except (ChainError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "pass"
    total = sum(length for _, length, _ in chains.values())
    print(f"{args.design} scan shift: {verdict}, {passed} of {args.chains} chains shift a {pattern}-bit pattern, "
          f"{total} scan flops, longest chain {longest} flops")
    return 1 if failures else 0


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1])


if __name__ == "__main__":
    sys.exit(main())
