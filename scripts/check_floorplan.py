#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
"""Holds a placed DEF and the flow settings to the floorplan and scan targets.

Every check prints one line; the script exits 1 if any check fails and 2 if
an input can't be read, so a missing file never passes.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------
UTILIZATION = 0.68          # tile, cells, taps and macros over the core
UTILIZATION_BELOW = 0.02    # the floorplan may not undershoot by more
UTILIZATION_ABOVE = 0.04    # placement repair and port buffers may add this much
FROZEN_TOLERANCE = 0.005    # a frozen outline's rounding to rows and sites
CHANNEL_MAX = 12.0          # plain channels between tiles, um
PIN_LAYER = "M5"            # tile signal pins
CLOCK_OFFSET_MAX = 1.0      # tile clock pin from the middle of its edge, um
ROUTING = {"chu_tile": ("M2", "M6", "M6"), "chu": ("M2", "M7", "M9")}
TILE_CHAINS = 4
TOP_CHAINS = {"clk": 8, "ring_clk": 1}
TOP_PORT_SIDES = {
    "north": ("fill_", "clk", "rst_n"),
    "west": ("ray_", "hit_"),
    "south": ("ring_", "scan_"),
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
ROW_HEIGHT = 0.27


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as settings:
            for line in settings:
                match = re.match(r"^([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif name and pin and words[0] == "LAYER":
                    layer = words[1]
                elif name and pin and words[0] == "RECT" and layer:
                    numbers = [float(word) for word in words[1:5]]
                    macros[name]["pins"][pin].append((layer, numbers))
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = (float(value) for value in match.groups())
        design["rows"].append((x / units, y / units, count * step_x / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        design["components"][name] = {"master": master, "place": location}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "supply": special,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", entry)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d|Pad) ", section.group(1)))
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Checker:
    def __init__(self, level, design, lef, settings):
        self.level = level
        self.design = design
        self.lef = lef
        self.settings = settings
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<18} {detail}")
        if not ok:
            self.failed += 1

    def master(self, component):
        master = self.design["components"][component]["master"]
        if master not in self.lef:
            raise Failure(f"no LEF for {master}")
        return self.lef[master]

    def macros(self, class_prefix="BLOCK"):
        found = {}
        for name, component in self.design["components"].items():
            if self.master(name)["class"].startswith(class_prefix):
                found[name] = component
        return found

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.master(name)["size"]
        x, y, orient = component["place"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # Utilization
    def utilization(self):
        """Cells and taps over the rows; at the top the rows cover the spine alone."""
        target = float(self.settings.get("CORE_UTILIZATION", "nan"))
        row_area = sum(length * ROW_HEIGHT for _, _, length in self.design["rows"])
        if row_area <= 0:
            raise Failure("the DEF has no rows")
        area = 0.0
        for name, component in self.design["components"].items():
            if PHYSICAL.match(component["master"]) or self.master(name)["class"].startswith("BLOCK"):
                continue
            width, height = self.master(name)["size"]
            area += width * height
        value = area / row_area
        frozen = self.settings.get("FROZEN_CELL_AREA", "")
        if self.level == "chu_tile" and frozen:
            # A frozen outline holds the frozen cell area at the target, and
            # the placed cells leave the tree and repair room below it.
            sized = float(frozen) / row_area
            ok = (abs(target - UTILIZATION) < 1e-9 and abs(sized - UTILIZATION) <= FROZEN_TOLERANCE
                  and value <= UTILIZATION)
            self.report("utilization", ok, f"{value:.1%} placed, frozen cell area at {sized:.1%} of the rows, "
                        f"setting {target:.0%}, target {UTILIZATION:.0%}")
        elif self.level == "chu_tile":
            ok = (abs(target - UTILIZATION) < 1e-9
                  and UTILIZATION - UTILIZATION_BELOW <= value <= UTILIZATION + UTILIZATION_ABOVE)
            self.report("utilization", ok, f"{value:.1%} placed, setting {target:.0%}, target {UTILIZATION:.0%}")
        else:
            self.report("utilization", value < 1.0, f"{value:.1%} of the spine rows")

    # Placement status
    def placed(self):
        unplaced = [name for name, component in self.design["components"].items() if not component["place"]]
        self.report("placed", not unplaced, f"{len(unplaced)} unplaced components"
                    + (f", such as {unplaced[0]}" if unplaced else ""))

    # Pins
    def side_of(self, at):
        x0, y0, x1, y1 = self.design["die"]
        gaps = {"west": at[0] - x0, "east": x1 - at[0], "south": at[1] - y0, "north": y1 - at[1]}
        return min(gaps, key=gaps.get)

    def tile_pins(self):
        clock = self.settings.get("CLOCK_PORT", "clk")
        edge = {"bottom": "south", "top": "north"}.get(self.settings.get("PIN_EDGE", ""), "?")
        wrong = []
        for name, pin in self.design["pins"].items():
            if pin["supply"]:
                continue
            if pin["at"] is None or self.side_of(pin["at"]) != "south" or pin["layer"] != PIN_LAYER:
                wrong.append(name)
        self.report("pin side", not wrong and edge == "south",
                    f"{len(wrong)} signal pins off the south edge or off {PIN_LAYER}, PIN_EDGE {edge}"
                    + (f", such as {wrong[0]}" if wrong else ""))
        die = self.design["die"]
        middle = (die[0] + die[2]) / 2
        at = self.design["pins"].get(clock, {}).get("at")
        offset = abs(at[0] - middle) if at else float("inf")
        self.report("clock pin", offset <= CLOCK_OFFSET_MAX, f"{clock} {offset:.2f} um from the middle of the edge")

    def top_pins(self):
        wrong = []
        for name, pin in self.design["pins"].items():
            if pin["supply"]:
                continue
            base = name.split("[")[0]
            side = next((side for side, prefixes in TOP_PORT_SIDES.items()
                         if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix))
                                for prefix in prefixes)), None)
            if side is None or pin["at"] is None or self.side_of(pin["at"]) != side:
                wrong.append(f"{name} ({'?' if pin['at'] is None else self.side_of(pin['at'])})")
        self.report("pin sides", not wrong, f"{len(wrong)} ports off their edge" + (f", such as {wrong[0]}" if wrong else ""))
        die = self.design["die"]
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        self.report("outline", abs(ratio - 2.0) < 0.01, f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, ratio {ratio:.3f}")

    # Tiles, channels and SRAMs at the top
    def tiles(self):
        tiles = {name: component for name, component in self.macros().items() if component["master"] == "chu_tile"}
        if len(tiles) != 8:
            self.report("tiles", False, f"{len(tiles)} tile instances, 8 expected")
            return
        die = self.design["die"]
        middle = (die[1] + die[3]) / 2
        wrong = []
        rows = defaultdict(list)
        for name, component in tiles.items():
            box = self.box(name)
            row = "north" if box[1] > middle else "south"
            rows[row].append(box)
            expected = "N" if row == "north" else "FS"
            if component["place"][2] != expected:
                wrong.append(f"{name} {component['place'][2]}")
        self.report("tile orientation", not wrong, "north row N, south row FS" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

        channels = []
        for row, boxes in rows.items():
            boxes.sort()
            for west, east in zip(boxes, boxes[1:]):
                channels.append((east[0] - west[2], (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))))
        widest = max((gap for gap, _ in channels), default=0.0)
        self.report("tile channels", len(channels) == 6 and 0.0 <= widest <= CHANNEL_MAX,
                    f"{len(channels)} channels, widest {widest:.2f} um")

        inside = []
        for name, component in self.design["components"].items():
            if component["place"] is None or self.master(name)["class"].startswith("BLOCK"):
                continue
            x, y = component["place"][:2]
            for _, (x0, y0, x1, y1) in channels:
                if x0 <= x < x1 and y0 <= y < y1:
                    inside.append(name)
        self.report("channel cells", not inside, f"{len(inside)} cells in the channels between tiles"
                    + (f", such as {inside[0]}" if inside else ""))

    def srams(self):
        srams = {name: component for name, component in self.macros().items() if component["master"].startswith("fakeram")}
        if len(srams) != 16:
            self.report("sram count", False, f"{len(srams)} SRAMs, 16 expected")
            return
        # fakeram pins lie on its west edge; FN turns them east. A pair faces a
        # shared channel when the west one is FN or S and the east one N or FS.
        facing_east = {"FN", "S"}
        boxes = sorted((self.box(name), name) for name in srams)
        lone = []
        rows = defaultdict(list)
        for box, name in boxes:
            rows[round(box[1], 1)].append((box, name))
        for row in rows.values():
            row.sort()
            if len(row) % 2:
                lone.extend(name for _, name in row)
                continue
            for (west_box, west), (east_box, east) in zip(row[0::2], row[1::2]):
                west_orient = srams[west]["place"][2]
                east_orient = srams[east]["place"][2]
                if west_orient not in facing_east or east_orient in facing_east:
                    lone.append(f"{west}/{east} {west_orient}/{east_orient}")
        self.report("sram pairs", not lone, "each pair's pins face a shared channel"
                    + (f"; wrong: {', '.join(lone[:3])}" if lone else ""))
        die = self.design["die"]
        spine_low = min(box[1] for box, _ in boxes)
        spine_high = max(box[3] for box, _ in boxes)
        tiles = [self.box(name) for name, component in self.macros().items() if component["master"] == "chu_tile"]
        between = all(box[3] <= spine_low or box[1] >= spine_high for box in tiles)
        self.report("sram spine", between, f"SRAMs between y {spine_low:.1f} and {spine_high:.1f} um, clear of the tiles")

    # Routing layers
    def routing(self):
        low, high, supply = ROUTING[self.level]
        low_set = self.settings.get("MIN_ROUTING_LAYER")
        high_set = self.settings.get("MAX_ROUTING_LAYER")
        self.report("routing layers", (low_set, high_set) == (low, high),
                    f"signals {low_set} to {high_set}, target {low} to {high}")
        top_supply = max((LAYERS.index(layer) for layer in self.design["special_layers"]), default=-1)
        top_name = LAYERS[top_supply] if top_supply >= 0 else "none"
        self.report("supply layers", top_supply == LAYERS.index(supply), f"grid up to {top_name}, target {supply}")
        high_pins = [name for name, pin in self.design["pins"].items()
                     if not pin["supply"] and pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(high)]
        self.report("signal pin layers", not high_pins, f"{len(high_pins)} signal pins above {high}")

    # Scan chains
    def chains(self):
        connections = defaultdict(list)
        for net, pins in self.design["nets"].items():
            for owner, pin in pins:
                connections[(owner, pin)].append(net)
        net_of = {key: nets[0] for key, nets in connections.items()}
        in_port = self.settings.get("SCAN_IN_PORT", "scan_in")
        out_port = self.settings.get("SCAN_OUT_PORT", "scan_out")
        sync_first = self.settings.get("SCAN_SYNC_FIRST", "none")
        base = int(self.settings.get("SCAN_PORT_BASE", "0"))
        count = len(self.settings.get("SCAN_CHAIN_CLOCK", "").split())

        def kind(owner):
            master = self.design["components"].get(owner, {}).get("master", "")
            if master.startswith(("BUF", "HB")):
                return 0
            if master.startswith(("INV", "CKINV")):
                return 1
            return None

        def reach(net, end):
            """The end port or the one scan input that a chain link reaches
            through buffers and pairs of inverters, as repair may leave them."""
            found = []
            queue = [(net, 0)]
            visited = set()
            while queue:
                current, inverted = queue.pop()
                if (current, inverted) in visited:
                    continue
                visited.add((current, inverted))
                for owner, pin in self.design["nets"].get(current, []):
                    if owner == "PIN":
                        if pin == end and not inverted:
                            return "end"
                        continue
                    master = self.design["components"].get(owner, {}).get("master", "")
                    if pin == "SI" and master.startswith("SDFH") and not inverted:
                        found.append((owner, "QN"))
                    elif master == "chu_tile" and pin.startswith(in_port + "[") and not inverted:
                        found.append((owner, out_port + pin[len(in_port):]))
                    elif pin == "A" and kind(owner) is not None and (owner, "Y") in net_of:
                        queue.append((net_of[(owner, "Y")], inverted ^ kind(owner)))
            return found[0] if len(found) == 1 else None

        results = []
        stopped = {}
        for index in range(count):
            port = f"{in_port}[{base + index}]"
            end = f"{out_port}[{base + index}]"
            net = net_of.get(("PIN", port))
            length = 0
            last = None
            visited = set()
            while net is not None:
                step = reach(net, end)
                if step == "end":
                    break
                if step is None or step in visited:
                    stopped[port] = f"stops after {length} flops, at {last or port}"
                    net = None
                    break
                visited.add(step)
                owner, pin = step
                if self.design["components"][owner]["master"].startswith("SDFH"):
                    length += 1
                    last = owner
                net = net_of.get((owner, pin))
            ends_on_sync = last is not None and any(
                fnmatch.fnmatchcase(last.replace("\\", ""), pattern.replace("\\", ""))
                for pattern in sync_first.split() if pattern != "none")
            results.append((port, net is not None and length > 0 and not ends_on_sync, length, ends_on_sync))
        expected = TILE_CHAINS if self.level == "chu_tile" else sum(TOP_CHAINS.values())
        complete = [result for result in results if result[1]]
        lengths = [result[2] for result in complete]
        self.report("scan chains", count == expected and len(complete) == expected,
                    f"{len(complete)} of {expected} chains stitched from {in_port} to {out_port}"
                    + (f", {min(lengths)} to {max(lengths)} flops" if lengths else ""))
        for port, ok, _, ends_on_sync in results:
            if not ok:
                print(f"      {port}: " + ("ends on a synchronizer's first stage" if ends_on_sync
                                           else stopped.get(port, "not connected")))
        scan = sum(1 for component in self.design["components"].values() if component["master"].startswith("SDFH"))
        self.report("flops on chains", scan == sum(lengths), f"{sum(lengths)} of {scan} scan flops on the chains")

        # Full scan: a plain flop is allowed only as a listed chain stage.
        stages = [pattern for pattern in self.settings.get("SCAN_STAGES", "none").split() if pattern != "none"]
        plain = [name for name, component in self.design["components"].items()
                 if component["master"].startswith("DFF")]
        unlisted = [name for name in plain
                    if not any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in stages)]
        self.report("plain flops", not unlisted,
                    f"{len(plain)} plain flops, {len(unlisted)} of them not chain stages")
        for name in unlisted[:5]:
            print(f"      {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(ROUTING), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    options = parser.parse_args()

    try:
        settings = read_settings(options.settings)
        lef = read_lef(options.lef)
        design = read_def(options.def_file)
        checker = Checker(options.level, design, lef, settings)
        checker.placed()
        checker.utilization()
        checker.routing()
        if options.level == "chu_tile":
            checker.tile_pins()
        else:
            checker.top_pins()
            checker.tiles()
            checker.srams()
        checker.chains()
    except (OSError, AttributeError, KeyError, ValueError, Failure) as error:
        print(f"check_floorplan: can't check {options.def_file}: {error!r}")
        sys.exit(2)
    print(f"{checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
