#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spine_cut.py : signal bits across the cuts beside the center block
# -----------------------------------------------------------------------------
"""Counts the nets of the placed top that cross each vertical cut beside the
center block, by bus group.

A net crosses a cut when it has pins on both sides of it. Each crossing net is
traced back and forward through unnamed cells (synthesis gates and repair
buffers) to the registers, macro pins and ports that it joins, and the names
of those give its group. Exits 1 when an input can't be read or is not the
placed top.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

GROUPS = [
    "bank write buses",
    "bank read buses",
    "column buses",
    "ray broadcast",
    "result tokens",
    "ray and hit paths",
    "bank control",
    "tile control",
    "clock",
    "scan",
    "other",
]
PLAN_GROUPS = GROUPS[:7]
TRACE_LIMIT = 400
CLOCK_PINS = {"CLK", "clk", "GCLK"}
SCAN_PINS = {"SI", "SE"}
BANK_WRITE = {"write_data", "wd_in"}
BANK_READ = {"rd_out", "rd_data", "rd_data_valid", "read_output_valid"}


class BadInput(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_settings(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"^([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "INPUT", "box": None}
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "LAYER":
                    layer = words[1]
                elif name and pin and words[0] == "RECT" and layer and macros[name]["pins"][pin]["box"] is None:
                    macros[name]["pins"][pin]["box"] = [float(word) for word in words[1:5]]
                elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return macros


def read_def(path):
    with open(path) as source:
        text = source.read().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            components[words[1]] = (words[2], float(place.group(1)) / units,
                                    float(place.group(2)) / units, place.group(3))

    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if len(words) > 1 and words[0] == "-" and place and "+ SPECIAL" not in entry:
            ports[words[1]] = (float(place.group(1)) / units, float(place.group(2)) / units,
                               direction.group(1) if direction else "INPUT")

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise BadInput(f"{path} has no NETS section")
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return die, components, ports, nets


def read_congestion(path):
    """Overflow entries of a global-route congestion report: kind, overflow, centre."""
    with open(path) as report:
        text = report.read()
    entries = []
    pattern = (r"violation type: (\w+) congestion.*?congestion:(\d+)\s+"
               r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    for kind, overflow, x0, y0, x1, y1 in re.findall(pattern, text, re.S):
        entries.append((kind, int(overflow), (float(x0) + float(x1)) / 2.0, (float(y0) + float(y1)) / 2.0))
    return entries


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def pin_x(component, pin, macros):
    master, x, y, orient = component
    width, _ = macros[master]["size"]
    box = macros[master]["pins"].get(pin, {}).get("box")
    local = (box[0] + box[2]) / 2.0 if box else width / 2.0
    if orient in ("S", "FN"):
        local = width - local
    return x + local


# -----------------------------------------------------------------------------
# Ends of a net
# -----------------------------------------------------------------------------
# Registers, clock gates and macros keep their RTL names; the gates and buffers
# that synthesis and repair add have plain numbered names and are traced
# through. An end is the unit that owns it and the field it belongs to.
def owner_of(name):
    match = re.match(r"^(u_tile\d|g_bank\[\d+\]|u_[a-z_]+)\.", name + ".")
    if match:
        return match.group(1)
    if re.match(r"^[a-z][a-z_]*(\[\d+\])?\$", name):
        return "top"
    return None


def field_of(name):
    last = name.split("$")[0].split(".")[-1]
    return re.sub(r"\[\d+\]", "", last)


def scan_pin(inst, pin):
    return pin in SCAN_PINS or (inst == "PIN" and pin.startswith("scan_"))


class Netlist:
    def __init__(self, components, ports, nets, macros):
        self.components = components
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins_of = defaultdict(dict)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if ports.get(pin, (0, 0, "INPUT"))[2] == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                self.pins_of[inst][pin] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif not scan_pin(inst, pin):
                    self.loads[net].append((inst, pin))

    def direction(self, inst, pin):
        master = self.components.get(inst, ("",))[0]
        return self.macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "INPUT")

    def end(self, inst, pin):
        if inst == "PIN":
            return ("port", re.sub(r"\[\d+\]$", "", pin))
        owner = owner_of(inst)
        if owner is None:
            return None
        master = self.components.get(inst, ("",))[0]
        if self.macros.get(master, {}).get("pins", {}).get(pin) and master.startswith(("fakeram", "chu_tile")):
            return (owner, re.sub(r"\[\d+\]$", "", pin))
        return (owner, field_of(inst))

    def trace(self, net, backward):
        found = set()
        queue = deque([net])
        seen = {net}
        while queue and len(seen) < TRACE_LIMIT:
            current = queue.popleft()
            if backward:
                ends = [self.driver[current]] if current in self.driver else []
            else:
                ends = self.loads.get(current, [])
            for inst, pin in ends:
                end = self.end(inst, pin)
                if end:
                    found.add(end)
                    continue
                for other_pin, other in self.pins_of[inst].items():
                    going_out = self.direction(inst, other_pin) == "OUTPUT"
                    if other != current and going_out != backward and not scan_pin(inst, other_pin) \
                            and other not in seen:
                        seen.add(other)
                        queue.append(other)
        return found


def classify(sources, sinks, pins):
    ends = sources | sinks
    if any(pin in CLOCK_PINS for _, pin in pins):
        return "clock"
    tile_fields = {field for owner, field in ends if owner.startswith("u_tile")}
    if "seg_points" in tile_fields:
        return "column buses"
    if tile_fields & {"seg_ray", "seg_slot"}:
        return "ray broadcast"
    if tile_fields & {"res_data", "res_valid"}:
        return "result tokens"
    if tile_fields:
        return "tile control"
    from_owners = {owner for owner, _ in sources}
    bank_sinks = {field for owner, field in sinks if owner.startswith("g_bank")}
    bank_sources = {field for owner, field in sources if owner.startswith("g_bank")}
    if bank_sinks & BANK_WRITE or ("u_feeder" in from_owners and bank_sinks):
        return "bank write buses"
    if bank_sources & BANK_READ:
        return "bank read buses"
    if bank_sinks:
        return "bank control"
    owners = {owner for owner, _ in ends}
    if owners & {"u_ray_input", "u_hit_output"}:
        return "ray and hit paths"
    if any(owner == "port" and field.startswith(("ray_", "hit_")) for owner, field in ends):
        return "ray and hit paths"
    return "other"


# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="settings of the top, for CENTRE_WIDTH")
    parser.add_argument("--detail", type=int, default=0, help="list this many nets of each group")
    parser.add_argument("--congestion", help="global-route congestion report, summed in bands of x")
    parser.add_argument("--band", type=float, default=40.0, help="band width in um")
    options = parser.parse_args()

    try:
        centre_w = float(read_settings(options.settings).get("CENTRE_WIDTH", "nan"))
        if centre_w != centre_w:
            raise BadInput(f"{options.settings} has no CENTRE_WIDTH")
        macros = read_lef(options.lef)
        die, components, ports, nets = read_def(options.def_file)
        overflows = read_congestion(options.congestion) if options.congestion else None
    except (OSError, AttributeError, ValueError, BadInput) as error:
        print(f"spine_cut: input can't be read: {error}")
        return 1

    tiles = [name for name, component in components.items() if re.match(r"^u_tile\d$", name)]
    srams = [name for name, component in components.items() if component[0].startswith("fakeram")]
    missing = {component[0] for component in components.values()} - set(macros)
    if len(tiles) != 8 or len(srams) != 16 or missing:
        print(f"spine_cut: not the placed top: {len(tiles)} tiles, {len(srams)} SRAMs placed, "
              f"{len(missing)} masters without LEF {sorted(missing)[:3]}")
        return 1

    netlist = Netlist(components, ports, nets, macros)
    middle = (die[0] + die[2]) / 2.0
    cuts = {"west": middle - centre_w / 2.0, "east": middle + centre_w / 2.0}
    counts = {side: Counter() for side in cuts}
    examples = {side: defaultdict(list) for side in cuts}

    def spans(pins):
        xs = []
        for inst, pin in pins:
            if inst == "PIN":
                xs.append(ports[pin][0] if pin in ports else middle)
            elif inst in components:
                xs.append(pin_x(components[inst], pin, macros))
        return {side for side, cut in cuts.items() if xs and min(xs) < cut < max(xs)}

    # A net that crosses only on its way to a scan input is scan wiring.
    others = Counter()
    for net, pins in nets.items():
        crossing = spans(pins)
        if not crossing:
            continue
        functional = [(inst, pin) for inst, pin in pins if not scan_pin(inst, pin)]
        sources, sinks = netlist.trace(net, True), netlist.trace(net, False)
        for side in crossing:
            if side in spans(functional):
                group = classify(sources, sinks, functional)
            else:
                group = "scan"
            counts[side][group] += 1
            examples[side][group].append(net)
            if group == "other":
                pair = "+".join(sorted({owner for owner, _ in sources})) + " to " + \
                       "+".join(sorted({owner for owner, _ in sinks}))
                others[(side, pair)] += 1

    # Report
    print(f"spine_cut: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
          f"cuts at x = {cuts['west']:.1f} and {cuts['east']:.1f} um")
    print(f"{'group':<22}{'west':>8}{'east':>8}")
    for group in GROUPS:
        print(f"{group:<22}{counts['west'][group]:>8}{counts['east'][group]:>8}")
    plan = {side: sum(counts[side][group] for group in PLAN_GROUPS) for side in cuts}
    total = {side: sum(counts[side].values()) for side in cuts}
    print(f"{'buses of the plan':<22}{plan['west']:>8}{plan['east']:>8}")
    print(f"{'every signal':<22}{total['west']:>8}{total['east']:>8}")
    if options.detail:
        for (side, pair), count in others.most_common(options.detail):
            print(f"  {side} other: {count} from {pair}")
        for side in cuts:
            for group in GROUPS:
                for net in examples[side][group][:options.detail]:
                    print(f"  {side} {group}: {net}")
    # Overflow along the spine
    # Horizontal overflow is what a vertical cut sees; the band holding each cut
    # is marked.
    if overflows is not None:
        band = options.band
        horizontal, vertical = Counter(), Counter()
        for kind, overflow, x, _ in overflows:
            (horizontal if kind == "Horizontal" else vertical)[int(x // band)] += overflow
        total_overflow = sum(horizontal.values()) + sum(vertical.values())
        print(f"overflow by band of {band:.0f} um, {total_overflow} tracks in all")
        print(f"{'x from um':<12}{'horizontal':>12}{'vertical':>10}")
        for index in sorted(set(horizontal) | set(vertical)):
            marks = [side for side, cut in cuts.items() if index * band <= cut < (index + 1) * band]
            print(f"{index * band:<12.0f}{horizontal[index]:>12}{vertical[index]:>10}  {' '.join(marks)}")
        if total_overflow == 0:
            print("overflow: none")

    if max(total.values()) == 0:
        print("spine_cut: no net crosses either cut")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
