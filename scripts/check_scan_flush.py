#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_scan_flush.py : scan chain expectations and shift test verdict
# -----------------------------------------------------------------------------
"""Scan chains traced in the netlist against their listing, and the shift verdict.

A chain that the simulation log does not report, or reports in a line that
does not parse, fails.
"""
import argparse
import fnmatch
import json
import os
import re
import sys

# Cells that a chain may pass
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q(N?)x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUTS = {"fakeram_256x128": {"rd_out"}}
MAX_STEPS = 2000000


class ListingError(Exception):
    pass


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Chain listing
# -----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_listing(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            header = re.match(r"^chain (\d+) (\S+) (\d+)$", text)
            if header:
                bit, clock, length = int(header.group(1)), header.group(2), int(header.group(3))
                if bit in chains:
                    raise ListingError("%s:%d: chain %d listed twice" % (path, number, bit))
                current = {"bit": bit, "clock": clock, "length": length, "names": []}
                chains[bit] = current
            elif re.match(r"^  \S+$", text) and current is not None:
                current["names"].append(unescape(text.strip()))
            else:
                raise ListingError("%s:%d: unreadable line %r" % (path, number, text))
    if not chains:
        raise ListingError("%s: no chain" % path)
    for chain in chains.values():
        if len(chain["names"]) != chain["length"]:
            raise ListingError("%s: chain %d gives %d flops and names %d"
                               % (path, chain["bit"], chain["length"], len(chain["names"])))
    return chains


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[^\s])
""", re.S | re.X)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "escaped":
            yield ("name", "\\" + match.group("escaped"))
        else:
            yield (kind, match.group(kind))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("netlist ends early")
        if value is not None and token[1] != value:
            raise NetlistError("expected %r, found %r" % (value, token[1]))
        self.position += 1
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def bit_list(self):
        """One connection: a net bit, a bus range, a constant or a concatenation."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.bit_list())
                if self.take()[1] == "}":
                    return bits
        if value == ")":
            return []
        if kind == "constant":
            self.take()
            return [("constant", value)]
        if kind != "name":
            raise NetlistError("unreadable connection at %r" % value)
        self.take()
        if self.peek()[1] != "[":
            return [("net", value)]
        self.take("[")
        first = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take()
            last = int(self.take()[1])
            self.take("]")
            step = -1 if first > last else 1
            return [("net", "%s[%d]" % (value, index)) for index in range(first, last + step, step)]
        self.take("]")
        return [("net", "%s[%d]" % (value, first))]

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1])
            self.skip_to(";")
            while True:
                kind, value = self.peek()
                if value == "endmodule":
                    self.take()
                    break
                if value in ("input", "output", "inout"):
                    self.declaration(module, value)
                elif value == "wire":
                    self.skip_to(";")
                elif value == "assign":
                    self.take()
                    target = self.bit_list()
                    self.take("=")
                    source = self.bit_list()
                    self.take(";")
                    if len(target) != len(source):
                        raise NetlistError("assign of unequal widths in %s" % module.name)
                    for left, right in zip(target, source):
                        module.assigns[left[1]] = right
                elif kind == "name":
                    self.instance(module)
                else:
                    raise NetlistError("unreadable statement at %r in %s" % (value, module.name))
            found[module.name] = module
        return found

    def declaration(self, module, direction):
        self.take()
        width = 1
        low = 0
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = abs(high - low) + 1
            low = min(high, low)
        while True:
            name = self.take()[1]
            module.ports[name] = direction
            module.widths[name] = (width, low) if width > 1 or low else None
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise NetlistError("parameterised instance of %s in %s" % (master, module.name))
        name = unescape(self.take()[1])
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.bit_list()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


class Design:
    """A module with its net drivers, and the modules that it instantiates."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError("no module %s" % top)
        self.modules = modules
        self.top = top
        self.drivers = {}

    def pin_bits(self, master, pin, bits):
        """The pin's bit names, least significant last, as the connection lists them."""
        width = len(bits)
        if width == 1:
            return [pin]
        sub = self.modules.get(master)
        low = 0
        if sub is not None and sub.widths.get(pin):
            low = sub.widths[pin][1]
        return ["%s[%d]" % (pin, low + width - 1 - index) for index in range(width)]

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin) == "output"
        if master in MACRO_OUTPUTS:
            return pin in MACRO_OUTPUTS[master]
        return pin in CELL_OUTPUTS

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for port, direction in module.ports.items():
            if direction != "input":
                continue
            shape = module.widths.get(port)
            if shape:
                for index in range(shape[1], shape[1] + shape[0]):
                    drivers["%s[%d]" % (port, index)] = ("port", "%s[%d]" % (port, index))
            else:
                drivers[port] = ("port", port)
        for instance, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if not self.is_output(master, pin):
                    continue
                for pin_bit, (kind, net) in zip(self.pin_bits(master, pin, bits), bits):
                    if kind == "net":
                        if net in drivers:
                            raise NetlistError("net %s of %s has two drivers" % (net, name))
                        drivers[net] = ("pin", instance, pin_bit)
        for target, source in module.assigns.items():
            drivers[target] = ("assign", source)
        self.drivers[name] = drivers
        return drivers

    def input_net(self, module, instance, pin_bit):
        master, pins = module.instances[instance]
        pin = pin_bit.split("[")[0]
        if pin not in pins:
            raise NetlistError("%s has no connection on %s" % (instance, pin))
        bits = pins[pin]
        for name, (kind, net) in zip(self.pin_bits(master, pin, bits), bits):
            if name == pin_bit:
                if kind != "net":
                    raise NetlistError("%s.%s is tied to %s" % (instance, pin_bit, net))
                return net
        raise NetlistError("%s has no bit %s" % (instance, pin_bit))

    def trace(self, name, out_bit, prefix=""):
        """Follows a chain back from an output port bit to an input port bit.

        Returns the flops from scan-in to scan-out, the number of inversions on
        the way, and the input port bit where the chain starts.
        """
        module = self.modules[name]
        drivers = self.driver_map(name)
        net = out_bit
        flops = []
        inversions = 0
        for _ in range(MAX_STEPS):
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError("net %s of %s has no driver" % (net, name))
            if driver[0] == "port":
                flops.reverse()
                return flops, inversions, driver[1]
            if driver[0] == "assign":
                kind, net = driver[1]
                if kind != "net":
                    raise NetlistError("%s of %s is tied to %s" % (out_bit, name, net))
                continue
            instance, pin_bit = driver[1], driver[2]
            master = module.instances[instance][0]
            if master in self.modules:
                inner, inner_inversions, start = self.trace(master, pin_bit, prefix + instance + "/")
                flops.extend(reversed(inner))
                inversions += inner_inversions
                net = self.input_net(module, instance, start)
            elif SCAN_FLOP.match(master):
                flops.append(prefix + instance)
                inversions += 1
                net = self.input_net(module, instance, "SI")
            elif PLAIN_FLOP.match(master):
                flops.append(prefix + instance)
                inversions += 1 if PLAIN_FLOP.match(master).group(1) else 0
                net = self.input_net(module, instance, "D")
            elif BUFFER.match(master):
                net = self.input_net(module, instance, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.input_net(module, instance, "A")
            else:
                raise NetlistError("chain at %s%s passes %s (%s), which is neither flop, buffer "
                                   "nor inverter" % (prefix, instance, master, pin_bit))
        raise NetlistError("chain to %s of %s does not end" % (out_bit, name))


# -----------------------------------------------------------------------------
# Expectations
# -----------------------------------------------------------------------------
def first_difference(listed, found):
    for index, (left, right) in enumerate(zip(listed, found)):
        if left != right:
            return "flop %d is %s in the netlist and %s in the listing" % (index, right, left)
    if len(listed) != len(found):
        return "the netlist has %d flops and the listing %d" % (len(found), len(listed))
    return None


def expectations(args):
    listing = read_listing(args.chains)
    modules = read_netlist(args.netlist)
    if args.tile_netlist:
        for name, module in read_netlist(args.tile_netlist).items():
            modules.setdefault(name, module)
    design = Design(modules, args.level)
    top = modules[args.level]
    tile_listing = read_listing(args.tile_chains) if args.tile_chains else {}
    stages = args.stages.split() if args.stages else []

    out_shape = top.widths.get(args.out_port)
    in_shape = top.widths.get(args.in_port)
    if not out_shape or not in_shape:
        raise NetlistError("%s has no bus %s or %s" % (args.level, args.in_port, args.out_port))
    if out_shape != in_shape or out_shape[1] != 0:
        raise NetlistError("%s: %s and %s differ in width" % (args.level, args.in_port, args.out_port))

    chains = []
    for bit in range(out_shape[0]):
        chain = {"bit": bit, "faults": []}
        chains.append(chain)
        try:
            flops, inversions, start = design.trace(args.level, "%s[%d]" % (args.out_port, bit))
        except NetlistError as error:
            chain.update(clock="-", length=0, inverted=0, traced=0)
            chain["faults"].append(str(error))
            continue
        chain["traced"] = len(flops)
        chain["inverted"] = inversions % 2
        if start != "%s[%d]" % (args.in_port, bit):
            chain["faults"].append("starts at %s" % start)

        if bit in listing:
            listed = listing[bit]
            chain["clock"] = listed["clock"]
            chain["length"] = listed["length"]
            difference = first_difference(listed["names"], flops)
            if difference:
                chain["faults"].append(difference)
            continue

        # A chain of the top that runs through a tile passes plain stage
        # registers at the top and one chain of the tile's listing.
        inside = [flop for flop in flops if "/" in flop]
        outside = [flop for flop in flops if "/" not in flop]
        tiles = sorted({flop.split("/", 1)[0] for flop in inside})
        if not tile_listing or len(tiles) != 1:
            chain.update(clock="-", length=0)
            chain["faults"].append("is not in the listing and passes %d tiles" % len(tiles))
            continue
        for flop in outside:
            if not any(fnmatch.fnmatchcase(flop, pattern) for pattern in stages):
                chain["faults"].append("passes %s, which is no chain stage" % flop)
        tile_flops = [flop.split("/", 1)[1] for flop in inside]
        matches = [listed for listed in tile_listing.values() if listed["names"][:1] == tile_flops[:1]]
        if not matches:
            chain.update(clock="-", length=0)
            chain["faults"].append("enters %s at %s, where no tile chain starts" % (tiles[0], tile_flops[0]))
            continue
        listed = matches[0]
        chain["clock"] = listed["clock"]
        chain["length"] = listed["length"] + len(outside)
        chain["through"] = "%s chain %d" % (tiles[0], listed["bit"])
        difference = first_difference(listed["names"], tile_flops)
        if difference:
            chain["faults"].append("in %s: %s" % (tiles[0], difference))

    extra = sorted(bit for bit in listing if bit >= out_shape[0])
    if extra:
        chains[0]["faults"].append("listing has chains %s beyond the ports" % extra)
    return chains


def write_include(path, level, chains, ring_clock):
    def column(key):
        return ", ".join(str(chain[key]) for chain in chains)

    lines = [
        "// Written by scripts/check_scan_flush.py from the chain listing and the netlist",
        "`define SCAN_LEVEL_%s" % level.upper(),
        "localparam int CHAINS = %d;" % len(chains),
        "localparam int LENGTH [CHAINS] = '{%s};" % column("length"),
        "localparam bit INVERTED [CHAINS] = '{%s};" % column("inverted"),
        "localparam bit RING [CHAINS] = '{%s};" % ", ".join(
            "1" if chain["clock"] == ring_clock else "0" for chain in chains),
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prepare(args):
    try:
        chains = expectations(args)
    except (OSError, ListingError, NetlistError) as error:
        print("check_scan_flush: %s" % error)
        return 1
    os.makedirs(args.out, exist_ok=True)
    write_include(os.path.join(args.out, "scan_chains.svh"), args.level, chains, args.ring_clock)
    with open(os.path.join(args.out, "scan_chains.json"), "w") as handle:
        json.dump({"level": args.level, "chains": chains}, handle, indent=1)
    faults = 0
    for chain in chains:
        for fault in chain["faults"]:
            print("check_scan_flush: chain %d %s" % (chain["bit"], fault))
            faults += 1
    print("check_scan_flush: %d chains of %s, %d to %d flops, %d netlist faults"
          % (len(chains), args.level, min(chain["length"] for chain in chains),
             max(chain["length"] for chain in chains), faults))
    return 0


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
CHAIN_LINE = re.compile(r"^SCAN chain (\d+) clock (\S+) length (\d+) inverted ([01]) window (\d+) "
                        r"mismatches (\d+) measured (\S+) (PASS|FAIL)$")
FINAL_LINE = re.compile(r"^SCAN (PASS|FAIL)$")


def judge(args):
    try:
        with open(args.expect) as handle:
            expected = json.load(handle)
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        print("check_scan_flush: %s" % error)
        return 1

    seen = {}
    finals = []
    problems = []
    for line in lines:
        if not line.startswith("SCAN"):
            continue
        chain = CHAIN_LINE.match(line)
        final = FINAL_LINE.match(line)
        if chain:
            bit = int(chain.group(1))
            if bit in seen:
                problems.append("chain %d reported twice" % bit)
            seen[bit] = chain
        elif final:
            finals.append(final.group(1))
        else:
            problems.append("unparsed line %r" % line)

    failed = len(problems)
    for text in problems:
        print("check_scan_flush: %s" % text)
    for chain in expected["chains"]:
        bit = chain["bit"]
        report = seen.pop(bit, None)
        notes = list(chain["faults"])
        if report is None:
            notes.append("no result in the log")
        else:
            clock, length, inverted = report.group(2), int(report.group(3)), int(report.group(4))
            window, mismatches, measured = int(report.group(5)), int(report.group(6)), report.group(7)
            if (clock, length, inverted) != (chain["clock"], chain["length"], chain["inverted"]):
                notes.append("simulated as %s, %d, %d" % (clock, length, inverted))
            if window < args.min_window:
                notes.append("window of %d cycles" % window)
            if mismatches or report.group(8) != "PASS":
                notes.append("%d mismatches, measured %s" % (mismatches, measured))
        verdict = "FAIL" if notes else "PASS"
        failed += bool(notes)
        detail = "; ".join(notes)
        through = " via %s" % chain["through"] if "through" in chain else ""
        print("chain %2d %-8s %6d flops inverted %d%s  %s%s"
              % (bit, chain["clock"], chain["length"], chain["inverted"], through, verdict,
                 "  (" + detail + ")" if detail else ""))
    for bit in seen:
        print("check_scan_flush: the log reports chain %d, which is not expected" % bit)
        failed += 1
    if finals != ["PASS"]:
        print("check_scan_flush: the bench ends with %s" % (", ".join(finals) or "no verdict"))
        failed += 1

    print("check_scan_flush: %s %s" % (expected["level"], "FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--level", required=True)
    prepare_parser.add_argument("--chains", required=True)
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--tile-chains")
    prepare_parser.add_argument("--tile-netlist")
    prepare_parser.add_argument("--stages", default="")
    prepare_parser.add_argument("--in-port", default="scan_in")
    prepare_parser.add_argument("--out-port", default="scan_out")
    prepare_parser.add_argument("--ring-clock", default="ring_clk")
    prepare_parser.add_argument("--out", required=True)

    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--expect", required=True)
    judge_parser.add_argument("--log", required=True)
    judge_parser.add_argument("--min-window", type=int, default=64)

    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
