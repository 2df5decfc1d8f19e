#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports",
                        help="output of the top that becomes an internal wire")
    args = parser.parse_args()

    text = args.netlist.read_text()

    # PORT LIST
    header = re.compile(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", re.S | re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"{args.netlist}: no module {args.top}")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.ports]
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

    # DECLARATIONS
    body_end = text.index("endmodule", match.start())
    body = text[match.start():body_end]
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", body)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} output declarations of {port}")
        wires = re.findall(r"^\s*wire(?:\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", body, re.M)
        if len(wires) != 1:
            sys.exit(f"{args.netlist}: {port} is declared as a wire too")

    # UNCONNECTED INSTANCES
    # Taps, decaps and fill have no pins in the netlist and no Liberty model.
    unconnected = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;[ \t]*\n", re.M)
    body, dropped = unconnected.subn("", body)
    text = text[:match.start()] + body + text[body_end:]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{args.output}: ports removed {' '.join(args.ports) or 'none'}, {dropped} unconnected instances dropped")


if __name__ == "__main__":
    main()
