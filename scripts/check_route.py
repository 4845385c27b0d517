#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_route.py : router DRC and wiring faults of the final stage
# -----------------------------------------------------------------------------
"""Fails when the final stage has router DRC violations or wiring faults that no open item lists.

The open item's key is LEVEL-route, without a colon, in the pending file. A
missing metrics file or figure fails, and so does a figure that is not a whole
count.
"""
import argparse
import sys

from check_slack import read_metrics, read_pending

FIGURES = (
    ("drc_count", "router DRC violations"),
    ("wiring_faults", "opens and shorts"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--metrics", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        figures = read_metrics(args.metrics)
        pending = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print("check_route: %s" % error)
        return 1

    key = "%s-route" % args.level
    failed = 0
    for name, meaning in FIGURES:
        if name not in figures:
            print("check_route: %s has no %s" % (args.metrics, name))
            failed += 1
            continue
        count = figures[name]
        if count < 0 or count != int(count):
            print("check_route: %s %s is %s, not a count" % (args.metrics, name, count))
            failed += 1
            continue
        if count == 0:
            verdict = "clean"
        elif key in pending:
            verdict = "listed as %s" % key
        else:
            verdict = "not listed (%s)" % key
            failed += 1
        print("check_route: %s %s %d: %s" % (args.level, meaning, count, verdict))

        # Per-layer figures, where the flow writes them, follow their total.
        for detail in sorted(figure for figure in figures if figure.startswith(name + "_")):
            print("check_route:     %-24s %d" % (detail, figures[detail]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
