#!/usr/bin/env python3
"""Proves that one source change leaves every output of the weight sequencer unchanged, from a start of zeros."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["nlf_pkg.sv", "nlf_qp_cond.sv", "nlf_weight_station.sv", "nlf_weight_seq.sv"]
RESET_LINE = "queue_off[1] <= 1'b0;"


def run(argv, folder, log, minutes):
    try:
        done = subprocess.run(argv, cwd=folder, capture_output=True, text=True, timeout=minutes * 60,
                              env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired:
        (folder / log).write_text(f"no answer after {minutes:g} minutes\n")
        return None
    (folder / log).write_text(done.stdout + done.stderr)
    return done


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", default="build/proofs/queue_off")
    parser.add_argument("--change", nargs=2, metavar=("TEXT", "BY"), default=[RESET_LINE, "queue_off[1] <= 1'b1;"],
                        help="text of nlf_weight_seq.sv that the second copy replaces; it must occur once")
    parser.add_argument("--minutes", type=float, default=20)
    args = parser.parse_args()

    rtl, out = Path(args.rtl), Path(args.out).resolve()
    text = (rtl / "nlf_weight_seq.sv").read_text()
    found = text.count(args.change[0])
    if found != 1:
        print(f"queue_off proof: '{args.change[0]}' occurs {found} times in nlf_weight_seq.sv, so the change is not defined")
        return 2
    changed, renamed = re.subn(r"^module nlf_weight_seq\b", "module nlf_weight_seq_changed",
                               text.replace(args.change[0], args.change[1]), flags=re.M)
    wrapper = re.search(r"^module nlf_sram_64x256\b.*?\);", (rtl / "nlf_sram_64x256.sv").read_text(), re.M | re.S)
    if renamed != 1 or not wrapper:
        print("queue_off proof: nlf_weight_seq or the port list of nlf_sram_64x256 was not found")
        return 2

    # SOURCES
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in SOURCES:
        shutil.copy(rtl / name, out / name)
    (out / "changed.sv").write_text(changed)
    (out / "sram_ports.sv").write_text(wrapper[0] + "\nendmodule\n")

    # MITER
    # The weight macros stand as their wrapper's ports alone. Each copy's macro
    # pins become ports of the miter, so both copies read the same data and
    # every address, enable and write is compared with the outputs.
    files = " ".join([*SOURCES[:3], "sram_ports.sv", SOURCES[3], "changed.sv"])
    (out / "miter.ys").write_text(f"""read_slang --top nlf_weight_seq --top nlf_weight_seq_changed --empty-blackboxes {files}
proc
memory
opt_clean
expose -evert nlf_weight_seq/t:nlf_sram_64x256 nlf_weight_seq_changed/t:nlf_sram_64x256
miter -equiv -flatten nlf_weight_seq nlf_weight_seq_changed miter
hierarchy -top miter
zinit -all
flatten
memory_map
opt -full
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -symbols miter.aig
""")
    done = run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], out, "yosys.log", args.minutes)
    if not done or done.returncode or not (out / "miter.aig").exists():
        print(f"queue_off proof: the miter was not built; see {out / 'miter.log'}")
        return 2

    # PROOF
    # Signal correspondence merges the registers that agree in both copies, and
    # a gate-level abstraction keeps what the property needs. An abstraction
    # only adds behaviour, so a proof on it holds for the miter.
    change = f"'{args.change[0]}' -> '{args.change[1]}'"
    done = run(["yosys-abc", "-c", "read_aiger miter.aig; strash; scorr; &get; &gla -T 10; &gla_derive; &put; print_stats; pdr -T 300"],
               out, "proof.log", args.minutes)
    if done and re.search(r"^Property proved", done.stdout, re.M):
        print(f"queue_off proof: {change} leaves every output and macro pin unchanged, from a start of zeros")
        return 0

    # A failed proof on the abstraction may be spurious, so a difference
    # counts only once it is found on the whole miter.
    done = run(["yosys-abc", "-c", "read_aiger miter.aig; strash; bmc3 -F 400 -T 300"], out, "search.log", args.minutes)
    trace = re.search(r"was asserted in frame (\d+)", done.stdout) if done else None
    if trace:
        print(f"queue_off proof: {change} changes an output or a macro pin in cycle {trace[1]} (see {out / 'search.log'})")
        return 1
    print(f"queue_off proof: no verdict; see {out / 'proof.log'} and {out / 'search.log'}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
