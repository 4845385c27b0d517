#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# report_links.py : link path report with wire share and layers
# -----------------------------------------------------------------------------
"""Joins the timer's worst path of each link class with the routed lengths of
its nets by layer, and fails on a missing class, an unparsed line or a net that
the layout lacks."""

import argparse
import re
import sys

CLASSES = ["bank_read", "crossbar_select", "column_register", "column_to_tile",
           "ray_broadcast", "tile_result", "table_write", "hit_port"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def plain(name):
    return name.replace("\\", "")


def read_paths(file_name):
    corner = None
    paths = {}
    with open(file_name) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            header = re.match(r"# report_links corner (\S+) ", line)
            if header:
                corner = header.group(1)
                continue
            fields = line.split("\t")
            if fields[0] == "path" and len(fields) == 8 and fields[1] in CLASSES:
                try:
                    slack, launch, cell, wire = (float(value) for value in fields[2:6])
                except ValueError:
                    raise SystemExit(f"report_links: {file_name}:{number}: unparsed figures: {line}")
                paths[fields[1]] = {"slack": slack, "launch": launch, "cell": cell, "wire": wire,
                                    "start": fields[6], "end": fields[7], "nets": []}
            elif fields[0] == "net" and len(fields) == 3 and fields[1] in paths:
                paths[fields[1]]["nets"].append(plain(fields[2]))
            else:
                raise SystemExit(f"report_links: {file_name}:{number}: unparsed line: {line}")
    if corner is None:
        raise SystemExit(f"report_links: {file_name} has no header line")
    missing = [name for name in CLASSES if name not in paths]
    if missing:
        raise SystemExit(f"report_links: {file_name} ({corner}) lacks the classes {', '.join(missing)}")
    return corner, paths


def net_lengths(def_name, wanted):
    """Routed length of each wanted net by layer, in microns."""
    lengths = {}
    units = None
    in_nets = False
    current = None
    with open(def_name) as source:
        for line in source:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if not in_nets:
                in_nets = re.match(r"\s*NETS \d+", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            start = re.match(r"\s*- (\S+)", line)
            if start:
                name = plain(start.group(1))
                current = name if name in wanted else None
                if current:
                    lengths[current] = dict.fromkeys(LAYERS, 0.0)
                continue
            if current is None:
                continue
            segment = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
            if not segment:
                continue
            layer = segment.group(1)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.group(2))
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    lengths[current][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
    if units is None or not in_nets:
        raise SystemExit(f"report_links: {def_name} has no units or no NETS section")
    missing = sorted(wanted - set(lengths))
    if missing:
        raise SystemExit(f"report_links: {len(missing)} path nets not in {def_name}, first {missing[0]}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", nargs="+", required=True, help="path lists of report_links.tcl, a corner each")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = [read_paths(name) for name in args.paths]
    wanted = {net for _, paths in corners for path in paths.values() for net in path["nets"]}
    lengths = net_lengths(args.def_file, wanted)

    rows = []
    for corner, paths in corners:
        for name in CLASSES:
            path = paths[name]
            total = path["launch"] + path["cell"] + path["wire"]
            share = 100.0 * path["wire"] / total if total > 0 else 0.0
            layers = dict.fromkeys(LAYERS, 0.0)
            for net in path["nets"]:
                for layer, value in lengths[net].items():
                    layers[layer] += value
            rows.append((corner, name, path, share, layers))

    with open(args.out, "w") as out:
        out.write("corner  class            slack_ps  launch_ps  cell_ps  wire_ps  wire_%  "
                  + "  ".join(f"{layer:>6s}" for layer in LAYERS[1:8]) + "  start -> end\n")
        for corner, name, path, share, layers in rows:
            out.write(f"{corner:6s}  {name:15s}  {path['slack']:8.1f}  {path['launch']:9.1f}  "
                      f"{path['cell']:7.1f}  {path['wire']:7.1f}  {share:6.1f}  "
                      + "  ".join(f"{layers[layer]:6.1f}" for layer in LAYERS[1:8])
                      + f"  {path['start']} -> {path['end']}\n")
        out.write("lengths in um by layer (M2 to M8) over the whole nets of each path, every branch included\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
