#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

UNKNOWN = re.compile(r"X or Z|\bis [xXzZ]\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="four-state bench command with {test}")
    parser.add_argument("--tests", nargs="+", required=True,
                        help="runs as NAME or NAME,KEY=VALUE,...; the pairs become more plusargs")
    parser.add_argument("--log-dir", required=True)
    args = parser.parse_args()

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    failed = []
    unknown_total = 0

    for test in args.tests:
        name, *pairs = test.split(",")
        command = shlex.split(args.run.format(test=name)) + ["+" + pair for pair in pairs]
        log = log_dir / f"{test}.log"
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            print(f"{test}: FAIL, the simulator did not start ({error})")
            failed.append(test)
            continue
        output = result.stdout + result.stderr
        log.write_text(output)
        lines = output.splitlines()

        # BENCH VERDICT
        errors = [line for line in lines if line.startswith("ERROR:")]
        unknown = [line for line in errors if UNKNOWN.search(line)]
        unknown_total += len(unknown)
        verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        passed = result.returncode == 0 and verdicts == ["BENCH PASS"] and not errors
        if not verdicts:
            summary = f"no bench verdict, exit {result.returncode}"
        else:
            summary = f"{verdicts[-1]}, exit {result.returncode}, {len(unknown)} unknown outputs"
        print(f"{test}: {'pass' if passed else 'FAIL'}, {summary} ({log})")
        for line in unknown[:3] or errors[:3]:
            print(f"  {line[:160]}")
        if not passed:
            failed.append(test)

    verdict = "FAIL" if failed else "pass"
    print(f"four-state reset: {verdict}, {len(args.tests) - len(failed)} of {len(args.tests)} runs pass, "
          f"{unknown_total} unknown control outputs after reset")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
