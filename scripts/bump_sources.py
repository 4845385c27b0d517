#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bump_sources.py : supply feed points of the top under its bumps
# -----------------------------------------------------------------------------
"""Places the top's bump rows and writes the feed points on the M9 straps under each bump.

The bumps form a regular array. Along a row VDD and VSS bumps alternate at half
the pitch, so that each supply's bumps are one pitch apart, and the next row is
one pitch away with the supplies swapped. The rows are centred on the spine,
which takes as many rows as fit between the tile rows, and go on at the same
pitch over the tiles. Each bump's feed points lie on the centre line of every
M9 strap of its own supply under the pad, one step apart. The script exits 1
when a bump finds no strap of its supply under it, or the DEF has no M9 straps
or no tiles, and 2 when an input can't be read.
"""
import argparse
import bisect
import os
import re
import sys

LAYER = "M9"
TILE = "chu_tile"


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_tile_size(path):
    with open(path) as lef:
        inside = False
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", TILE]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise ValueError("%s has no SIZE for %s" % (path, TILE))


def read_def(path):
    """Die, tile origins and each supply net's straps on the top layer, in um."""
    design = {"units": None, "die": None, "tiles": [], "straps": {}, "use": {}}
    point = r"\( (-?\d+|\*) (-?\d+|\*) \)"
    wire = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? " + point + " " + point)
    rect = re.compile(r"\+ RECT (\S+) " + point + " " + point)
    section = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "SPECIALNETS"):
                section = None
            elif section == "COMPONENTS" and len(words) > 2 and words[0] == "-" and words[2] == TILE:
                place = re.search(r"\+ (?:PLACED|FIXED) " + point + r" (\S+)", line)
                if place:
                    design["tiles"].append((words[1], float(place.group(1)), float(place.group(2)), place.group(3)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    design["straps"].setdefault(net, [])
                use = re.search(r"\+ USE (\S+)", line)
                if use and net:
                    design["use"][net] = use.group(1)
                found = wire.search(line)
                if found and net and found.group(1) == LAYER:
                    x0, y0, x1, y1 = found.group(3, 4, 5, 6)
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
                    half = float(found.group(2)) / 2.0
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    design["straps"][net].append(box)
                found = rect.search(line)
                if found and net and found.group(1) == LAYER:
                    x0, y0, x1, y1 = (float(value) for value in found.group(2, 3, 4, 5))
                    design["straps"][net].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    if design["units"] is None or design["die"] is None:
        raise ValueError("%s has no UNITS or DIEAREA" % path)
    scale = 1.0 / design["units"]
    design["die"] = [value * scale for value in design["die"]]
    design["tiles"] = [(name, x * scale, y * scale, orient) for name, x, y, orient in design["tiles"]]
    design["straps"] = {name: [tuple(value * scale for value in box) for box in boxes]
                        for name, boxes in design["straps"].items()}
    return design


# -----------------------------------------------------------------------------
# Bump array
# -----------------------------------------------------------------------------
def supply_nets(design):
    power = [net for net, use in design["use"].items() if use == "POWER"]
    ground = [net for net, use in design["use"].items() if use == "GROUND"]
    if len(power) != 1 or len(ground) != 1:
        raise Failure("one power and one ground net expected, found %s and %s"
                      % (" ".join(power) or "none", " ".join(ground) or "none"))
    return power[0], ground[0]


def spine(design, tile_height):
    die = design["die"]
    middle = (die[1] + die[3]) / 2.0
    north = [y for _, _, y, _ in design["tiles"] if y > middle]
    south = [y + tile_height for _, _, y, _ in design["tiles"] if y + tile_height < middle]
    if len(design["tiles"]) != 8 or not north or not south:
        raise Failure("%d tiles in the DEF, 8 in a north and a south row expected" % len(design["tiles"]))
    return max(south), min(north)


def vertical(boxes):
    return [box for box in boxes if box[3] - box[1] > box[2] - box[0]]


def columns(power_straps, ground_straps):
    """Centres of the M9 strap pairs, one VDD and the VSS strap beside it."""
    ground_x = sorted((box[0] + box[2]) / 2.0 for box in ground_straps)
    centres = []
    for box in power_straps:
        x = (box[0] + box[2]) / 2.0
        index = bisect.bisect_left(ground_x, x)
        near = [ground_x[i] for i in (index - 1, index) if 0 <= i < len(ground_x)]
        if near:
            partner = min(near, key=lambda value: abs(value - x))
            centres.append((x + partner) / 2.0)
    return sorted(set(round(centre, 4) for centre in centres))


def place_bumps(design, low, high, pitch, size, nets):
    die = design["die"]
    all_straps = vertical(design["straps"][nets[0]]) + vertical(design["straps"][nets[1]])
    strap_low = max(box[1] for box in all_straps)
    strap_high = min(box[3] for box in all_straps)

    # Rows: as many as fit in the spine, centred on it, then on at the pitch.
    centre = (low + high) / 2.0
    inside = int((high - low - size) // pitch)
    first = centre - inside * pitch / 2.0
    rows = []
    y = first
    while y - pitch - size / 2.0 >= strap_low:
        y -= pitch
    while y + size / 2.0 <= strap_high:
        rows.append((y, low <= y - size / 2.0 and y + size / 2.0 <= high))
        y += pitch

    # Columns at half the pitch, centred on the die and moved to the nearest
    # strap pair, because the M9 pitch is no divisor of the bump pitch.
    pairs = columns(vertical(design["straps"][nets[0]]), vertical(design["straps"][nets[1]]))
    if not pairs:
        raise Failure("no pair of %s and %s straps on %s" % (nets[0], nets[1], LAYER))
    step = pitch / 2.0
    count = int((die[2] - die[0] - size) // step) + 1
    start = (die[0] + die[2]) / 2.0 - (count - 1) * step / 2.0
    snapped = []
    for index in range(count):
        nominal = start + index * step
        nearest = min(pairs, key=lambda x: abs(x - nominal))
        if nearest - size / 2.0 < die[0] or nearest + size / 2.0 > die[2]:
            continue
        snapped.append((index, nearest, nearest - nominal))
    for (_, west, _), (_, east, _) in zip(snapped, snapped[1:]):
        if east - west < size:
            raise Failure("bumps of %.1f um at x %.1f and %.1f um overlap: half the pitch is less than the %s strap pitch"
                          % (size, west, east, LAYER))

    bumps = []
    for row, (y, over_spine) in enumerate(rows):
        for index, x, shift in snapped:
            net = nets[(row + index) % 2]
            bumps.append({"net": net, "x": x, "y": y, "row": row, "spine": over_spine, "shift": shift})
    return bumps, rows


def feed_points(bump, straps, size, step):
    points = []
    west, east = bump["x"] - size / 2.0, bump["x"] + size / 2.0
    south, north = bump["y"] - size / 2.0, bump["y"] + size / 2.0
    count = int(round(size / step))
    for box in vertical(straps):
        x = (box[0] + box[2]) / 2.0
        if not west <= x <= east:
            continue
        for index in range(count + 1):
            y = south + index * size / count
            if box[1] <= y <= box[3] and south <= y <= north:
                points.append((x, y))
    return points


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write_sources(path, command, source, nets, bumps, rows, pitch, size, step):
    spine_rows = sum(1 for _, over_spine in rows if over_spine)
    lines = ["# " + "-" * 77,
             "# %s : generated by %s, do not edit" % (os.path.basename(path), command),
             "# " + "-" * 77,
             "# Written by scripts/bump_sources.py from %s." % source,
             "# %d bump rows, %d of them over the spine. Bumps of %.1f um, each supply's %.1f um"
             % (len(rows), spine_rows, size, pitch),
             "# apart, with feed points %.1f um apart on the %s straps under each bump." % (size / round(size / step), LAYER),
             "",
             "[power]"]
    for net in nets:
        lines.append("sources.%s = [" % net)
        for bump in bumps:
            if bump["net"] != net:
                continue
            points = ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in bump["points"])
            lines.append("    %s," % points)
        lines.append("]")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="distance between bumps of one supply, um")
    parser.add_argument("--size", type=float, required=True, help="bump pad width, um")
    parser.add_argument("--step", type=float, required=True, help="distance between feed points, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="scripts/bump_sources.py")
    args = parser.parse_args()

    # The tile's LEF is read only once the grid has passed, so that a DEF
    # without straps fails the same way with or without the tile's views.
    try:
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print("bump_sources: can't read %s: %s" % (args.def_file, error))
        return 2

    try:
        if args.pitch / 2.0 < args.size or args.step <= 0.0 or args.step > args.size:
            raise Failure("pitch %.1f, size %.1f and step %.1f um do not make an array" % (args.pitch, args.size, args.step))
        nets = supply_nets(design)
        for net in nets:
            if not vertical(design["straps"].get(net, [])):
                raise Failure("%s has no %s straps in %s" % (net, LAYER, args.def_file))
        try:
            _, tile_height = read_tile_size(args.tile_lef)
        except (OSError, ValueError, IndexError) as error:
            print("bump_sources: can't read %s: %s" % (args.tile_lef, error))
            return 2
        low, high = spine(design, tile_height)
        bumps, rows = place_bumps(design, low, high, args.pitch, args.size, nets)
        for bump in bumps:
            bump["points"] = feed_points(bump, design["straps"][bump["net"]], args.size, args.step)
        bare = [bump for bump in bumps if not bump["points"]]
        if bare:
            raise Failure("%d bumps have no %s strap of their supply under them, such as %s at (%.1f, %.1f)"
                          % (len(bare), LAYER, bare[0]["net"], bare[0]["x"], bare[0]["y"]))
        if not rows or not any(over_spine for _, over_spine in rows):
            raise Failure("no bump row fits over the spine (%.1f to %.1f um)" % (low, high))
    except Failure as error:
        print("bump_sources: %s" % error)
        return 1

    write_sources(args.out, args.command, args.def_file, nets, bumps, rows, args.pitch, args.size, args.step)
    shift = max(abs(bump["shift"]) for bump in bumps)
    spine_rows = [y for y, over_spine in rows if over_spine]
    print("bump_sources: spine %.2f to %.2f um, %d rows (%d over the spine, y %.2f to %.2f um)"
          % (low, high, len(rows), len(spine_rows), spine_rows[0], spine_rows[-1]))
    for net in nets:
        mine = [bump for bump in bumps if bump["net"] == net]
        print("bump_sources: %s %d bumps, %d feed points" % (net, len(mine), sum(len(bump["points"]) for bump in mine)))
    print("bump_sources: bumps moved up to %.2f um onto the %s strap pairs; %s written" % (shift, LAYER, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
