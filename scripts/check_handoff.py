#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_handoff.py : reads every hand-off view back
# -----------------------------------------------------------------------------
"""Reads each hand-off view of the named levels back and judges what was read.

LEF and Liberty go into the timer, the GDS into KLayout, the netlists into the
timer with the LEF, and the SPEF and SDC onto the linked netlist. A view fails
when it is missing, empty or unreadable, when the timer's results for it are
missing or cannot be parsed, or when it lacks what the hand-off needs (supply
pins, blockages, port arcs, a clock). Exit 1 if any view failed.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import klayout.db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
READBACK = os.path.join(ROOT, "flow", "handoff_check.tcl")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
SESSIONS = ("views", "netlist", "supply")

RESULT = re.compile(r"^check: (\S+) (\S+)(?: (.*))?$")
MESSAGE = re.compile(r"^\[(ERROR|WARNING) ([A-Z]+-\d+)\]")

# Every message of the timer fails its view, but for these warnings, which
# describe the view rather than a fault in reading it. STA-9716: a Liberty pin
# without any timing group, as the top's outputs tied constant are.
NOTES = {"lib": {"STA-9716"}}

# Results of the readback script by view kind, and which of them are counts
KEYS = {
    "lef": {"signal_pins": int, "power_pins": int, "ground_pins": int, "blocked_layers": str},
    "lib": {"inputs": int, "outputs": int, "setup_pins": int, "hold_pins": int, "driven_outputs": int,
            "clock_latency_pins": str},
    "netlist": {"instances": int, "signal_ports": int, "supply_ports": int, "supplied_instances": int,
                "unsupplied_instances": int},
    "spef": {"unannotated_drivers": int, "partial_drivers": int},
    "sdc": {"clocks": str},
}


def views_of(level):
    views = {f"lef/{level}.lef": "lef", f"gds/{level}.gds": "gds",
             f"netlist/{level}.v": "netlist", f"netlist/{level}.pg.v": "netlist"}
    views.update({f"lib/{level}_{corner}.lib": "lib" for corner in CORNERS})
    views.update({f"spef/{level}_{corner}.spef": "spef" for corner in CORNERS})
    views.update({f"sdc/{level}_{mode}.sdc": "sdc" for mode in MODES})
    return views


def wait_for_memory(floor_gb):
    while floor_gb > 0:
        with open("/proc/meminfo") as meminfo:
            kilobytes = int(re.search(r"^MemAvailable:\s+(\d+)", meminfo.read(), re.M).group(1))
        if kilobytes / 1048576 >= floor_gb:
            return
        print(f"handoff-check: {kilobytes / 1048576:.1f} GB free, waiting for {floor_gb}", flush=True)
        time.sleep(30)


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
def check_gds(path, level, blocks, macros):
    """A level's layout holds its hardened blocks as layouts, not as abstracts."""
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, [f"unreadable: {str(error).splitlines()[0]}"]
    tops = sorted(cell.name for cell in layout.top_cells())
    cell = layout.cell(level)
    if cell is None:
        return None, [f"no cell {level}; top cells {', '.join(tops[:5]) or 'none'}"]
    faults = []
    if tops != [level]:
        faults.append(f"top cells {', '.join(tops[:5])}, only {level} expected")
    if cell.bbox().empty():
        faults.append(f"{level} is empty")
    called = [layout.cell(index) for index in cell.called_cells()]
    empty = sorted(child.name for child in called if child.bbox().empty())
    if empty:
        faults.append(f"{len(empty)} empty cells, such as {', '.join(empty[:3])}")

    placed = {}
    for instance in cell.each_inst():
        if instance.cell.name in set(blocks) | macros:
            placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    for block in blocks:
        if block not in placed:
            faults.append(f"no instance of {block}")
        elif not layout.cell(block).child_cells():
            faults.append(f"{block} holds no cells, so it is not merged")
    box = cell.dbbox()
    summary = f"top cell {level}, {box.width():.3f} x {box.height():.3f} um, {len(called)} cells below it"
    placements = ", ".join(f"{count} {name}" for name, count in sorted(placed.items()))
    return summary + (f", {placements}" if placements else ""), faults


def macro_names(lefs):
    names = set()
    for path in lefs:
        with open(path) as lef:
            names |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    return names


# -----------------------------------------------------------------------------
# Timer sessions
# -----------------------------------------------------------------------------
def run_session(args, level, blocks, session, log_path):
    environment = dict(os.environ)
    environment.update({
        "LEVEL": level, "LEVEL_DIR": os.path.join(args.work, level), "DESIGN_TOP": level,
        "HANDOFF_SESSION": session, "HANDOFF_VIEWS": os.path.abspath(args.views),
        "HANDOFF_BLOCKS": " ".join(blocks) or "none",
        "HANDOFF_MACRO_LEFS": " ".join(args.macro_lef) or "none",
        "HANDOFF_MACRO_LIBS": " ".join(args.macro_lib) or "none",
        "HANDOFF_CORNERS": " ".join(CORNERS), "HANDOFF_MODES": " ".join(MODES)})
    command = shlex.split(args.timer) + ["-log", log_path, READBACK]
    try:
        status = subprocess.call(command, env=environment, stdout=subprocess.DEVNULL,
                                 stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"timed out after {args.timeout} s"
    except OSError as error:
        return f"did not start: {error}"
    return None if status == 0 else f"ended with exit {status}"


def read_results(log_path, faults, results):
    """Results of each view from a session log; faults gain what the log shows."""
    current = None
    ended = set()
    if not os.path.isfile(log_path):
        return ended
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("check:"):
                match = RESULT.match(line)
                if not match:
                    faults.setdefault("session", []).append(f"unparsed result line: {line}")
                    continue
                view, key, value = match.group(1), match.group(2), match.group(3) or ""
                if key == "begin":
                    current = view
                    results[view] = {}
                elif key == "end":
                    ended.add(view)
                    current = None
                elif key == "error":
                    faults.setdefault(view, []).append(f"unreadable: {value}")
                else:
                    results.setdefault(view, {})[key] = value
            elif MESSAGE.match(line):
                faults.setdefault(current or "session", []).append(line)
    return ended


def parse(kind, found, faults):
    """Typed results of one view; every expected key must be there and parse."""
    values = {}
    for key, kind_of in KEYS[kind].items():
        if key not in found:
            faults.append(f"no result {key}")
            continue
        try:
            values[key] = kind_of(found[key])
        except ValueError:
            faults.append(f"unparsed result {key} '{found[key]}'")
    for key in sorted(set(found) - set(KEYS[kind])):
        faults.append(f"unparsed result {key} '{found[key]}'")
    return values if len(values) == len(KEYS[kind]) else None


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
def judge(level, views, values, faults, summaries):
    lef = values.get(f"lef/{level}.lef")
    pins = lef["signal_pins"] if lef else None
    if lef:
        if not lef["power_pins"] or not lef["ground_pins"]:
            faults[f"lef/{level}.lef"].append("no supply pins")
        if not lef["blocked_layers"]:
            faults[f"lef/{level}.lef"].append("no routing blockages")
        summaries[f"lef/{level}.lef"] = (f"{lef['signal_pins']} signal pins, {lef['power_pins']} power and "
                                         f"{lef['ground_pins']} ground, blockages on {lef['blocked_layers'] or 'none'}")
    for view, kind in views.items():
        value = values.get(view)
        if not value:
            continue
        problems = faults[view]
        if kind == "lib":
            if not value["setup_pins"] or not value["hold_pins"]:
                problems.append("no setup or hold arcs at the inputs")
            if not value["driven_outputs"]:
                problems.append("no arcs to the outputs")
            if not value["clock_latency_pins"]:
                problems.append("no clock latency")
            if pins is not None and value["inputs"] + value["outputs"] != pins:
                problems.append(f"{value['inputs'] + value['outputs']} pins against the LEF's {pins}")
            summaries[view] = (f"{value['inputs']} inputs ({value['setup_pins']} with setup, {value['hold_pins']} "
                               f"with hold), {value['outputs']} outputs ({value['driven_outputs']} with arcs), "
                               f"latency at {value['clock_latency_pins']}")
        elif kind == "netlist":
            supply = view.endswith(".pg.v")
            if not value["instances"]:
                problems.append("no instances")
            if pins is not None and value["signal_ports"] != pins:
                problems.append(f"{value['signal_ports']} ports against the LEF's {pins}")
            if supply and (not value["supply_ports"] or value["unsupplied_instances"]):
                problems.append(f"{value['supply_ports']} supply ports, "
                                f"{value['unsupplied_instances']} instances without supply")
            if not supply and value["supply_ports"]:
                problems.append(f"{value['supply_ports']} supply ports in the netlist without supplies")
            summaries[view] = (f"{value['instances']} instances, {value['signal_ports']} ports"
                               + (f", {value['supply_ports']} supply ports, {value['supplied_instances']} "
                                  "instances supplied" if supply else ""))
        elif kind == "spef":
            summaries[view] = (f"{value['unannotated_drivers']} drivers unannotated, "
                               f"{value['partial_drivers']} in part")
        elif kind == "sdc":
            if not value["clocks"]:
                problems.append("no clock")
            summaries[view] = f"clocks {value['clocks']}"
    plain = values.get(f"netlist/{level}.v")
    supply = values.get(f"netlist/{level}.pg.v")
    if plain and supply and plain["instances"] != supply["instances"]:
        faults[f"netlist/{level}.pg.v"].append(
            f"{supply['instances']} instances against the plain netlist's {plain['instances']}")


def check_level(args, level, blocks):
    views = views_of(level)
    faults = {view: [] for view in views}
    summaries = {}
    present = set()
    for view in views:
        path = os.path.join(args.views, view)
        if not os.path.isfile(path):
            faults[view].append("missing")
        elif os.path.getsize(path) == 0:
            faults[view].append("empty")
        else:
            present.add(view)

    gds = f"gds/{level}.gds"
    if gds in present:
        summaries[gds], problems = check_gds(os.path.join(args.views, gds), level, blocks,
                                              macro_names(args.macro_lef))
        faults[gds] += problems

    results = {}
    session_faults = {}
    notes = {}
    for session in SESSIONS:
        log_path = os.path.join(args.work, f"{level}_{session}.log")
        wait_for_memory(args.memory_floor)
        start = time.time()
        stopped = run_session(args, level, blocks, session, log_path)
        found = {}
        messages = {}
        ended = read_results(log_path, messages, found)
        print(f"handoff-check: {level} {session} session, {time.time() - start:.0f} s ({log_path})", flush=True)
        for view, lines in messages.items():
            if view == "session" or view not in faults:
                session_faults.setdefault(session, []).extend(lines)
                continue
            if view not in present:
                continue
            for line in lines:
                message = MESSAGE.match(line)
                if message and message.group(1) == "WARNING" and message.group(2) in NOTES.get(views[view], ()):
                    notes.setdefault(view, []).append(line)
                else:
                    faults[view].append(line)
        for view in found:
            if view not in faults:
                session_faults.setdefault(session, []).append(f"result for an unknown view {view}")
            elif view in present and view not in ended:
                faults[view].append("no end of results: the session stopped")
        if stopped:
            session_faults.setdefault(session, []).append(f"the {session} session {stopped}")
        results.update(found)

    values = {}
    for view, kind in views.items():
        if view not in present or kind == "gds":
            continue
        if any(fault.startswith("unreadable") for fault in faults[view]):
            continue
        if view not in results:
            faults[view].append("no result from the timer")
            continue
        values[view] = parse(kind, results[view], faults[view])
    judge(level, views, values, faults, summaries)

    failed = 0
    for view in views:
        if faults[view]:
            failed += 1
            print(f"FAIL  {view:<28} {'; '.join(faults[view][:4])}"
                  + (f" ({len(faults[view]) - 4} more)" if len(faults[view]) > 4 else ""))
        else:
            print(f"PASS  {view:<28} {summaries.get(view, '')}")
        for line in notes.get(view, [])[:2]:
            print(f"      note: {line}")
    for session, lines in session_faults.items():
        print(f"FAIL  {level} {session} session: {'; '.join(lines[:4])}")
    return len(views), failed, len(session_faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--timer", required=True, help="command line of the timer, without script")
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL or LEVEL:BLOCK,... whose netlist holds those hand-off blocks")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro that netlists hold")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of such a macro")
    parser.add_argument("--memory-floor", type=float, default=0.0, help="free GB to wait for before a session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    if not os.path.isdir(args.views):
        print(f"handoff-check: no folder {args.views}")
        return 1
    total = failed = sessions = strays = 0
    expected = set()
    for item in args.level:
        level, _, blocks = item.partition(":")
        expected |= set(views_of(level))
        print(f"=== {level}")
        count, bad, stopped = check_level(args, level, [block for block in blocks.split(",") if block])
        total += count
        failed += bad
        sessions += stopped

    # Nothing else belongs in the folder, such as a view left half written.
    for folder, _, names in os.walk(args.views):
        for name in sorted(names):
            view = os.path.relpath(os.path.join(folder, name), args.views)
            if view not in expected:
                strays += 1
                print(f"FAIL  {view:<28} not a view of the hand-off")
    print(f"handoff-check: {total} views of {len(args.level)} levels, {total - failed} read back, {failed} failed, "
          f"{sessions} session faults, {strays} other files")
    return 1 if failed or sessions or strays else 0


if __name__ == "__main__":
    sys.exit(main())
