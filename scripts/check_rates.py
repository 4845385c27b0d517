#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_rates.py : refine rates over draws of the rate runs
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE refined_pairs_per_cycle(?:_c(\d+))? (\d+\.\d+)$")
BELOW = re.compile(r"rate (\d+\.\d+) refined pairs a cycle is below (\d+\.\d+)")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
DRAW = re.compile(r"^(\w+?)_d(\d+)\.log$")
KEY = "refine-rate"


def pending_rows(pending):
    """Keys of the pending list that name the rate check, with or without a colon."""
    rows = []
    for line in Path(pending).read_text().splitlines():
        words = line.split(None, 1)
        if words and not line.startswith("#") and (words[0] == KEY or words[0].startswith(KEY + ":")):
            rows.append(words[0])
    return rows


def read_draw(path):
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
    parser.add_argument("--log", action="append", required=True, metavar="NAME_dDRAW.log")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--summary")
    args = parser.parse_args()

    faults = []
    rows = pending_rows(args.pending)
    for row in rows:
        if row != KEY:
            faults.append(f"row {row} of {args.pending}: a project check's key has no colon, use {KEY}")

    runs = {}
    for log in args.log:
        match = DRAW.match(Path(log).name)
        if not match:
            faults.append(f"{log}: not a draw log (NAME_dDRAW.log)")
            continue
        name, draw = match.group(1), int(match.group(2))
        if not Path(log).is_file():
            faults.append(f"{name} draw {draw}: no log {log}")
            continue
        figures, below, verdicts = read_draw(log)
        if len(figures) != 1 or len(verdicts) != 1:
            faults.append(f"{name} draw {draw}: {len(figures)} rate figures and {len(verdicts)} verdicts in {log}, "
                          "one of each expected")
            continue
        rate, verdict = figures[0], verdicts[0]
        if verdict == "PASS" and not below:
            runs.setdefault(name, []).append((draw, rate, False))
        elif verdict == "FAIL" and below == [rate]:
            runs.setdefault(name, []).append((draw, rate, True))
        else:
            faults.append(f"{name} draw {draw}: failed for another reason than its rate, see {log}")

    lines = ["Run        Draws   Lowest  Highest  Below bound  Lowest draw"]
    missed = 0
    for name, draws in runs.items():
        rates = [rate for _, rate, _ in draws]
        low = min(draws, key=lambda item: item[1])
        below = sum(1 for _, _, under in draws if under)
        missed += below
        lines.append(f"{name:10s} {len(draws):5d}  {min(rates):7.4f}  {max(rates):7.4f}  {below:11d}  {low[0]:11d}")
        print(f"rates: {name}, {len(draws)} draws, {min(rates):.4f} to {max(rates):.4f} refined pairs a cycle, "
              f"{below} below the bound")
    if args.summary:
        Path(args.summary).write_text("\n".join(lines) + "\n")

    if missed and KEY not in rows:
        faults.append(f"{missed} draws below the bound, and {args.pending} has no row {KEY}")
    if not missed and KEY in rows:
        faults.append(f"every draw meets the bound, so the row {KEY} must leave {args.pending}")

    for fault in faults:
        print(f"rates: {fault}")
    if faults:
        print("rates: FAIL")
        return 1
    print(f"rates: PASS, with {missed} draws below the bound listed as {KEY}" if missed else "rates: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
