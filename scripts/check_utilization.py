#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_utilization.py : final tile utilization against its target
# -----------------------------------------------------------------------------
"""Fails when the tile's final utilization is above its target and no open item lists it.

Utilization is cell area over row area without fillers, as a fraction. The open
item's key is LEVEL-utilization, without a colon, in the pending file. A missing
metrics file or figure fails, and so does a figure outside 0 to 1.
"""
import argparse
import sys

from check_slack import read_metrics, read_pending

TARGET = 0.68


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
        print("check_utilization: %s" % error)
        return 1

    if "utilization" not in figures:
        print("check_utilization: %s has no utilization" % args.metrics)
        return 1
    utilization = figures["utilization"]
    if not 0.0 < utilization <= 1.0:
        print("check_utilization: %s utilization %s is not a fraction" % (args.metrics, utilization))
        return 1

    key = "%s-utilization" % args.level
    failed = False
    if utilization <= TARGET:
        verdict = "met"
    elif key in pending:
        verdict = "above, listed as %s" % key
    else:
        verdict = "above and not listed (%s)" % key
        failed = True
    print("check_utilization: %s final utilization %.2f%% against %.0f%%: %s"
          % (args.level, 100.0 * utilization, 100.0 * TARGET, verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
