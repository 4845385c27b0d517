#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# report_insertion.py : flat clock insertion to each tile
# -----------------------------------------------------------------------------
"""Prints the clock insertion to each tile and to the top's registers from the
insertion lists of flat timing, a corner each, and fails on a missing list,
section or tile, or an unparsed line."""

import argparse
import re
import sys

INSERTION_MAX_PS = 650.0
PORT_GROUPS = ("fill", "ray", "hit", "scan")
HEADER = re.compile(r"# flat_insertion mode (\S+) corner (\S+) stage (\S+) parasitics (\S+) tiles (\d+)(?: .*)?$")


class ListError(Exception):
    pass


def read_list(file_name):
    with open(file_name) as source:
        lines = source.read().splitlines()
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        raise ListError(f"{file_name}:1: no header line")
    mode, corner, stage, parasitics, tiles = header.groups()
    faults = []
    rows = {"top": {}, "tile": {}, "port": {}, "sram": {}}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in rows or fields[1] in rows[fields[0]]:
            faults.append(f"{file_name}:{number}: unparsed line: {line}")
            continue
        kind, name, pins, clock_pin, earliest, latest = fields
        try:
            row = {"pins": int(pins), "earliest": float(earliest), "latest": float(latest),
                   "clock_pin": None if clock_pin == "-" else float(clock_pin)}
        except ValueError:
            faults.append(f"{file_name}:{number}: unparsed figures: {line}")
            continue
        if (kind == "tile") != (row["clock_pin"] is not None):
            faults.append(f"{file_name}:{number}: a clock pin arrival belongs to a tile alone: {line}")
            continue
        rows[kind][name] = row

    # Sections
    missing = [kind for kind in ("top", "tile", "sram") if not rows[kind]]
    missing += [f"port {group}" for group in PORT_GROUPS if group not in rows["port"]]
    if len(rows["tile"]) != int(tiles):
        missing.append(f"{int(tiles) - len(rows['tile'])} of its {tiles} tiles")
    if missing:
        faults.append(f"{file_name} ({mode} {corner}) lacks {', '.join(missing)}")
    if stage != "final" or parasitics != "spef":
        faults.append(f"{file_name}: stage {stage} with parasitics {parasitics}, not the routed netlists "
                      "with extracted parasitics")
    if faults:
        raise ListError("\n".join(faults))
    return mode, corner, rows


def table(mode, corner, rows):
    lines = [f"Clock insertion of clk, mode {mode}, corner {corner}, flat over both levels",
             f"{'Group':<10} {'Pins':>7} {'Clock pin':>10} {'Earliest':>10} {'Latest':>10} {'Margin':>10}"]

    def line(name, row, flops=True):
        pin = "-" if row["clock_pin"] is None else f"{row['clock_pin']:.1f}"
        margin = f"{INSERTION_MAX_PS - row['latest']:.1f}" if flops else "-"
        lines.append(f"{name:<10} {row['pins']:7d} {pin:>10} {row['earliest']:10.1f} {row['latest']:10.1f} "
                     f"{margin:>10}")

    for name in sorted(rows["tile"], key=lambda text: [int(part) if part.isdigit() else part
                                                       for part in re.split(r"(\d+)", text)]):
        line(name, rows["tile"][name])
    line("top", rows["top"]["top"])
    for group in PORT_GROUPS:
        line(f"{group} port", rows["port"][group])
    line("SRAM", rows["sram"]["sram"], flops=False)
    tile = max(rows["tile"], key=lambda name: rows["tile"][name]["latest"])
    groups = dict(rows["tile"], top=rows["top"]["top"])
    group = max(groups, key=lambda name: groups[name]["latest"])
    lines.append(f"Least margin to {INSERTION_MAX_PS:.0f} ps: {INSERTION_MAX_PS - groups[tile]['latest']:.1f} ps "
                 f"over the tiles ({tile}), {INSERTION_MAX_PS - groups[group]['latest']:.1f} ps over every flop "
                 f"({group})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lists", nargs="+", required=True, help="insertion lists of flat_timing.tcl, a corner each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        for file_name in args.lists:
            lines += table(*read_list(file_name)) + [""]
    except (OSError, ListError) as error:
        for fault in str(error).splitlines():
            print(f"report_insertion: {fault}")
        return 1
    lines += ["Late arrivals in ps from the clk port, derate included, on the routed netlists with the extracted",
              "parasitics of both levels. Pins counts the register clock pins of a group, and a tile's clock",
              "pin is where the top's tree hands over. Margin is 650 ps less the latest pin, for flops only,",
              "since the insertion target leaves the SRAMs out. The port rows are the top's registers on those",
              "port paths, a part of the top row."]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
