#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_rates.py : refine rates of the fixed-length list runs
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE refined_pairs_per_cycle(?:_c(\d+))? (\d+\.\d+)$")
BELOW = re.compile(r"rate (\d+\.\d+) refined pairs a cycle is below (\d+\.\d+)")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")


def listed_misses(pending):
    """Project rows of the pending list, key refine-rate:RUN."""
    misses = {}
    for line in Path(pending).read_text().splitlines():
        words = line.split(None, 1)
        if words and not line.startswith("#") and words[0].startswith("refine-rate:"):
            misses[words[0].split(":", 1)[1]] = words[1] if len(words) > 1 else ""
    return misses


def read_run(path):
    figures, below, verdicts = [], [], []
    for line in Path(path).read_text(errors="replace").splitlines():
        line = line.strip()
        if match := FIGURE.match(line):
            figures.append(float(match.group(2)))
        if match := BELOW.search(line):
            below.append(float(match.group(1)))
        if match := VERDICT.match(line):
            verdicts.append(match.group(1))
    return figures, below, verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="NAME=LOG")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    misses = listed_misses(args.pending)
    faults = []
    missed = 0
    names = []
    for item in args.run:
        name, _, log = item.partition("=")
        names.append(name)
        if not Path(log).is_file():
            faults.append(f"{name}: no log {log}")
            continue
        figures, below, verdicts = read_run(log)
        if len(figures) != 1 or len(verdicts) != 1:
            faults.append(f"{name}: {len(figures)} rate figures and {len(verdicts)} verdicts in {log}, one of each expected")
            continue
        rate, verdict = figures[0], verdicts[0]
        if name in misses:
            if verdict == "FAIL" and below == [rate]:
                print(f"rates: {name} {rate:.4f} refined pairs a cycle, below its bound, a miss listed in {args.pending}")
                missed += 1
            elif verdict == "PASS":
                faults.append(f"{name}: {rate:.4f} passes, so its row refine-rate:{name} must leave {args.pending}")
            else:
                faults.append(f"{name}: failed for another reason than its rate, see {log}")
        elif verdict == "PASS":
            print(f"rates: {name} {rate:.4f} refined pairs a cycle, within its bound")
        else:
            faults.append(f"{name}: {rate:.4f} refined pairs a cycle, failed, see {log}")
    for name in misses:
        if name not in names:
            faults.append(f"refine-rate:{name} is listed in {args.pending} but was not run")

    for fault in faults:
        print(f"rates: {fault}")
    if faults:
        print("rates: FAIL")
        return 1
    print(f"rates: PASS, with {missed} listed miss{'es' if missed != 1 else ''}" if missed else "rates: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
