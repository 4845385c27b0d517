#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# record_run.py : one row of the run table from stage metrics
# -----------------------------------------------------------------------------
"""Appends the figures of a stage's metrics file to runs/runs.csv."""

import argparse
import csv
import os
import sys

COLUMNS = ["run", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc",
           "cell_um2", "cells", "utilization", "rtl", "note"]


def read_metrics(path):
    values = {}
    with open(path) as metrics:
        for line in metrics:
            words = line.split(None, 1)
            if len(words) == 2:
                values[words[0]] = words[1].strip()
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--metrics", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--note", default="")
    parser.add_argument("--route-metrics", help="the route stage's metrics, for overflow at later stages")
    parser.add_argument("table")
    options = parser.parse_args()

    if not os.path.exists(options.metrics):
        sys.exit(f"record_run: {options.metrics} is missing")
    metrics = read_metrics(options.metrics)

    rows = []
    if os.path.exists(options.table):
        with open(options.table, newline="") as table:
            rows = list(csv.DictReader(table))
    row = {name: metrics.get(name, "") for name in COLUMNS}
    if not row["drc"]:
        row["drc"] = metrics.get("drc_count", "")
    if not row["overflow"] and options.route_metrics:
        if not os.path.exists(options.route_metrics):
            sys.exit(f"record_run: {options.route_metrics} is missing")
        row["overflow"] = read_metrics(options.route_metrics).get("overflow", "")
    # Run numbers go on from the highest in the table: some runs were made in
    # scratch folders and not recorded, so the table's length is not the count.
    last = max((int(old["run"]) for old in rows if old["run"].isdigit()), default=0)
    row.update(run=str(last + 1), level=options.level, stage=options.stage,
               rtl=options.rtl, note=options.note)
    rows.append(row)

    with open(options.table, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record_run: run {row['run']} of {options.level} at {options.stage}: "
          f"WNS {row['wns_ps']} ps, TNS {row['tns_ps']} ps")


if __name__ == "__main__":
    main()
