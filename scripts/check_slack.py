#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_slack.py : negative slack of a flow stage against the open items
# -----------------------------------------------------------------------------
"""Fails when a stage's setup or hold slack is negative and no open item lists it.

The open item's key is LEVEL-STAGE-setup or LEVEL-STAGE-hold, without a colon,
in the pending file. The figures are read from build/LEVEL/reports/STAGE.metrics
unless --metrics names another file. A missing metrics file or figure fails.
"""
import argparse
import re
import sys


def read_metrics(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError("unreadable line in %s: %r" % (path, line.rstrip()))
            figures[fields[0]] = float(fields[1])
    return figures


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                keys.add(re.split(r"\s+", text, maxsplit=1)[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--metrics")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    if args.metrics is None:
        args.metrics = "build/%s/reports/%s.metrics" % (args.level, args.stage)

    try:
        figures = read_metrics(args.metrics)
        pending = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print("check_slack: %s" % error)
        return 1

    failed = 0
    for kind, name in (("setup", "wns_ps"), ("hold", "hold_ps")):
        key = "%s-%s-%s" % (args.level, args.stage, kind)
        if name not in figures:
            print("check_slack: %s has no %s" % (args.metrics, name))
            failed += 1
            continue
        slack = figures[name]
        if slack >= 0.0:
            verdict = "met"
        elif key in pending:
            verdict = "negative, listed as %s" % key
        else:
            verdict = "negative and not listed (%s)" % key
            failed += 1
        print("check_slack: %s %s slack %.1f ps: %s" % (args.level, kind, slack, verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
