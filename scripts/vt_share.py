#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_share.py : threshold flavour shares of a cell report
# -----------------------------------------------------------------------------
"""Counts cells by threshold flavour and fails when SLVT passes its share.

Reads either the synthesis cell report (count, area, cell on each line) or a
DEF, in which every component counts once. Physical cells (taps, fill, decap)
are left out of the count.
"""

import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_report(path):
    counts = Counter()
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) != 3 or not words[0].isdigit():
                continue
            match = FLAVOUR.search(words[2])
            if match and not PHYSICAL.match(words[2]):
                counts[match.group(1)] += int(words[0])
    return counts


def count_def(path):
    counts = Counter()
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                match = FLAVOUR.search(master)
                if match and not PHYSICAL.match(master):
                    counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share of cells")
    parser.add_argument("source", help="synthesis cell report or DEF")
    options = parser.parse_args()

    counts = count_def(options.source) if options.source.endswith(".def") else count_report(options.source)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no cells found in {options.source}")
    for flavour in ("L", "R", "SL"):
        print(f"vt_share: {flavour:<3} {counts[flavour]:>8} {counts[flavour] / total:7.1%}")
    share = counts["SL"] / total
    if share > options.max:
        sys.exit(f"vt_share: SLVT is {share:.1%} of {total} cells, above {options.max:.0%}")


if __name__ == "__main__":
    main()
