#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# report_sram_slew.py : input transition at every SRAM pin
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# The last input transition index of the SRAM's Liberty tables, past which the timer extrapolates
SLEW_LIMIT_PS = 227.0

CORNERS = ("SS", "FF")
SRAM_MASTER = "fakeram_256x128"
SRAM_COUNT = 16
HEADER = re.compile(r"# sram_slew corner (\S+) mode (\S+) units ps db (\S+) spef (\S+)(?: .*)?$")


class ListError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def dictionary_order(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def lef_inputs(file_names, master):
    """Input signal pins of the master, clock included."""
    pins = []
    for file_name in file_names:
        inside = False
        pin = direction = use = None
        with open(file_name) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[:2] == ["MACRO", master]:
                    inside = True
                elif not inside:
                    continue
                elif words == ["END", master]:
                    break
                elif words[0] == "PIN" and len(words) == 2:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words == ["END", pin]:
                    if direction == "INPUT" and use in ("SIGNAL", "CLOCK"):
                        pins.append(pin)
                    pin = None
    if not pins:
        raise ListError(f"no LEF among {' '.join(file_names)} gives {master} an input pin")
    return pins


def def_instances(file_name, master):
    """Instances of the master in the COMPONENTS section of a DEF."""
    found = []
    inside = False
    with open(file_name) as source:
        for line in source:
            if not inside:
                inside = re.match(r"\s*COMPONENTS \d+", line) is not None
                continue
            if line.startswith("END COMPONENTS"):
                return found
            component = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if component and component.group(2) == master:
                found.append(plain(component.group(1)))
    raise ListError(f"{file_name} has no complete COMPONENTS section")


def read_list(file_name):
    with open(file_name) as source:
        lines = source.read().splitlines()
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        raise ListError(f"{file_name}:1: no header line")
    corner, mode, db, spef = header.groups()
    faults = []
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            faults.append(f"{file_name}:{number}: unparsed line: {line}")
            continue
        instance, pin, rise, fall, wire, driver = fields
        key = (plain(instance), pin)
        if key in pins:
            faults.append(f"{file_name}:{number}: {instance}/{pin} listed twice")
            continue
        try:
            slew = max(float(rise), float(fall))
            wire = float(wire)
        except ValueError:
            faults.append(f"{file_name}:{number}: unparsed figures: {line}")
            continue
        # A pin that no arc reaches reads 0 ps, and a net without wire was not extracted.
        if slew <= 0.0:
            faults.append(f"{file_name}:{number}: {instance}/{pin} has no transition (driver {driver})")
        if wire <= 0.0:
            faults.append(f"{file_name}:{number}: {instance}/{pin} has no extracted wire (driver {driver})")
        pins[key] = {"slew": slew, "driver": driver}
    return corner, mode, db, spef, pins, faults


def missing_pins(corner, pins, instances, inputs):
    faults = []
    for instance in instances:
        absent = [pin for pin in inputs if (instance, pin) not in pins]
        if len(absent) == len(inputs):
            faults.append(f"corner {corner} lacks the SRAM {instance}")
        elif absent:
            faults.append(f"corner {corner} lacks {len(absent)} of the {len(inputs)} pins of {instance}: "
                          f"{' '.join(absent[:8])}")
    extra = {}
    for instance, pin in set(pins) - {(instance, pin) for instance in instances for pin in inputs}:
        extra.setdefault(instance, []).append(pin)
    for instance in sorted(extra, key=dictionary_order):
        names = sorted(extra[instance], key=dictionary_order)
        faults.append(f"corner {corner} lists {len(names)} pins of {instance} that are no SRAM inputs in the DEF: "
                      f"{' '.join(names[:8])}")
    return faults


def worst(pins, instance=None):
    chosen = [(row["slew"], key) for key, row in pins.items() if instance is None or key[0] == instance]
    return max(chosen) if chosen else (None, None)


def report(lists, instances, inputs):
    first = lists[CORNERS[0]]
    lines = [f"Input transition at the {SRAM_MASTER} pins of {first['db']}, wires from {first['spef']}",
             f"Worst of rise and fall in ps from 20% to 80%, the SRAM view's thresholds, in the layout's "
             f"{first['mode']} mode.",
             f"The limit of {SLEW_LIMIT_PS:.0f} ps is the last input transition of the SRAM's Liberty tables.", "",
             f"{len(instances)} SRAMs of {len(inputs)} input pins each", ""]
    heading = f"{'SRAM':<40}"
    for corner in CORNERS:
        heading += f" {corner + ' pin':<12} {corner:>7}"
    lines.append(heading + f" {'Margin':>7}")
    for instance in instances:
        line = f"{instance:<40}"
        for corner in CORNERS:
            slew, key = worst(lists[corner]["pins"], instance)
            line += f" {key[1]:<12} {slew:7.1f}"
        highest = max(worst(lists[corner]["pins"], instance)[0] for corner in CORNERS)
        lines.append(line + f" {SLEW_LIMIT_PS - highest:7.1f}")
    lines.append("")
    for corner in CORNERS:
        pins = lists[corner]["pins"]
        slew, key = worst(pins)
        lines.append(f"Worst at {corner}: {slew:.1f} ps at {key[0]}/{key[1]}, driven by {pins[key]['driver']}")
    return lines


def pin_table(lists, instances, inputs):
    lines = ["", "Every pin", f"{'SRAM':<40} {'Pin':<12}" + "".join(f" {corner:>7}" for corner in CORNERS)]
    for instance in instances:
        for pin in inputs:
            lines.append(f"{instance:<40} {pin:<12}"
                         + "".join(f" {lists[corner]['pins'][(instance, pin)]['slew']:7.1f}" for corner in CORNERS))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lists", nargs="+", required=True, help="pin lists of report_sram_slew.tcl, a corner each")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the database that the lists come from")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the SRAM")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    lists = {}
    try:
        inputs = sorted(lef_inputs(args.lef, SRAM_MASTER), key=dictionary_order)
        instances = sorted(def_instances(args.def_file, SRAM_MASTER), key=dictionary_order)
        if len(instances) != SRAM_COUNT:
            faults.append(f"{args.def_file} holds {len(instances)} {SRAM_MASTER} instances, {SRAM_COUNT} expected")
        for file_name in args.lists:
            corner, mode, db, spef, pins, list_faults = read_list(file_name)
            faults += list_faults
            if corner not in CORNERS or corner in lists:
                faults.append(f"{file_name}: corner {corner} is unknown or given twice")
                continue
            lists[corner] = {"mode": mode, "db": db, "spef": spef, "pins": pins}
            faults += missing_pins(corner, pins, instances, inputs)
    except (OSError, ListError) as error:
        faults.append(str(error))
    faults += [f"the lists lack the corner {corner}" for corner in CORNERS if corner not in lists]

    over = [(row["slew"], corner, key, row["driver"]) for corner, found in lists.items()
            for key, row in found["pins"].items() if row["slew"] > SLEW_LIMIT_PS]
    over = [f"{corner} {key[0]}/{key[1]}: {slew:.1f} ps, above the limit of {SLEW_LIMIT_PS:.0f} ps (driver {driver})"
            for slew, corner, key, driver in sorted(over, reverse=True)]

    if faults:
        for fault in faults + over:
            print(f"report_sram_slew: {fault}")
        return 1

    summary = report(lists, instances, inputs)
    with open(args.out, "w") as out:
        out.write("\n".join(summary + pin_table(lists, instances, inputs)) + "\n")
    print("\n".join(summary))
    if over:
        print(f"report_sram_slew: {len(over)} pins above the limit")
        for line in over:
            print(f"report_sram_slew: {line}")
        return 1
    print(f"report_sram_slew: every pin within {SLEW_LIMIT_PS:.0f} ps at {' and '.join(CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
