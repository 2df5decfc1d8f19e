#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

from netlist import ParseError, Design, read_liberty, read_verilog


# Fewest registers from any source to each net, with the registers passed on the way.
# Combinational cells add nothing and a flop adds one through D, so a 0-1
# breadth-first search gives the latency even where registers hold their value.
def register_stages(design, sources):
    distance = {}
    trail = {}
    queue = deque()
    for net, (start, path) in sources.items():
        distance[net] = start
        trail[net] = path
        queue.append(net)
    block_pins = {}

    while queue:
        net = queue.popleft()
        here = distance[net]
        for name, pin in design.loads.get(net, []):
            if name == "port":
                continue
            cell, connections = design.instances[name]
            kind = design.kind(cell)
            if kind == "block":
                if here < block_pins.get((name, pin), (here + 1,))[0]:
                    block_pins[(name, pin)] = (here, trail[net])
                continue
            if kind == "macro":
                continue
            library_cell = design.cells[cell]
            if kind == "sequential":
                if library_cell.state is None or pin != "D":
                    continue
                step, path = 1, trail[net] + (name,)
            else:
                step, path = 0, trail[net]
            for output in library_cell.outputs():
                target = connections.get(output)
                if target is None or distance.get(target, here + step + 1) <= here + step:
                    continue
                distance[target] = here + step
                trail[target] = path
                if step:
                    queue.append(target)
                else:
                    queue.appendleft(target)
    return distance, trail, block_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--sram", default="fakeram7_64x256")
    parser.add_argument("--sram-data", default="rd_out")
    parser.add_argument("--engine-cell", default="nlf_engine")
    parser.add_argument("--engine-data", default="wt_data")
    parser.add_argument("--operand", default=r"\.weight_op\[")
    parser.add_argument("--limit", type=int, default=5)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        engine_module = read_verilog(args.engine)[args.engine_cell]
        top_modules = read_verilog(args.top)
        top_module = next(module for module in top_modules.values() if module.name != args.engine_cell)
        top = Design(top_module, cells, {args.engine_cell: engine_module})
        engine = Design(engine_module, cells)
    except (ParseError, KeyError, StopIteration) as error:
        print(f"weight path: FAIL, netlists not read ({error})")
        return 1

    # TOP: SRAM READ DATA TO THE ENGINE PINS
    sources = {}
    srams = [name for name, (cell, _) in top.instances.items() if cell == args.sram]
    for name in srams:
        for pin, net in top.instances[name][1].items():
            if pin.startswith(args.sram_data + "["):
                sources[net] = (0, (f"{name}/{pin}",))
    if not srams or not sources:
        print(f"weight path: FAIL, no {args.sram} read data in {args.top}")
        return 1
    _, _, block_pins = register_stages(top, sources)
    engines = sorted(name for name, (cell, _) in top.instances.items() if cell == args.engine_cell)

    # ENGINE: DATA PINS TO THE OPERAND REGISTERS
    operand_flops = [name for name, (cell, _) in engine.instances.items()
                     if re.search(args.operand, name) and engine.kind(cell) == "sequential"]
    data_pins = [bit for bit in engine_module.port_bits("input") if bit.startswith(args.engine_data + "[")]
    failures = []
    figures = {}
    if not engines:
        failures.append(f"no {args.engine_cell} instance in {args.top}")
    if not operand_flops:
        failures.append(f"no operand register matches {args.operand} in {args.engine}")

    for copy in engines:
        sources = {}
        missing = 0
        for bit in data_pins:
            reached = block_pins.get((copy, bit))
            if reached is None:
                missing += 1
                continue
            stages, path = reached
            sources[engine.port_net(bit)] = (stages, path + (f"{copy}/{bit}",))
        if missing:
            failures.append(f"{copy}: {missing} of {len(data_pins)} {args.engine_data} pins get no SRAM data")
        distance, trail, _ = register_stages(engine, sources)

        counts = []
        example = None
        for flop in operand_flops:
            net = engine.instances[flop][1].get("D")
            if net not in distance:
                continue
            counts.append(distance[net] + 1)
            if example is None or counts[-1] == max(counts):
                example = trail[net] + (flop,)
        unreached = len(operand_flops) - len(counts)
        if unreached:
            failures.append(f"{copy}: {unreached} of {len(operand_flops)} operand registers get no SRAM data")
        if not counts:
            continue
        figures[copy] = max(counts)
        print(f"{copy}: {min(counts)} to {max(counts)} register stages over {len(counts)} operand bits")
        print("  " + " -> ".join(example))
        if max(counts) > args.limit:
            failures.append(f"{copy}: {max(counts)} stages, over the limit of {args.limit}")

    for failure in failures:
        print(f"FAIL  {failure}")
    worst = max(figures.values()) if figures else "none"
    per_copy = ", ".join(f"{copy} {count}" for copy, count in sorted(figures.items()))
    verdict = "FAIL" if failures else "pass"
    print(f"weight path: {verdict}, {worst} register stages from SRAM read to MAC operand ({per_copy}; limit {args.limit})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
