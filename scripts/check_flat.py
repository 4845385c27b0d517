#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_flat.py : flat slack, clock insertion and skew against targets
# -----------------------------------------------------------------------------
"""Holds the nine flat timing sessions to the slack, insertion and skew targets.

A miss fails unless signoff/pending lists its key (flat-setup, flat-hold,
flat-insertion or flat-skew). A missing or unreadable session or figure fails
whatever the pending file says.
"""
import argparse
import os
import re
import sys

from check_slack import read_pending

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")

# Insertion and skew are judged at the slow corner, where the targets hold.
CLOCK_CORNER = "SS"
INSERTION_MAX_PS = 650.0
SKEW_MAX_PS = 120.0

TEXT_KEYS = ("stage", "parasitics", "mode", "corner")
NUMBER_KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "clock_pins",
               "unclocked_pins", "insertion_max_ps", "insertion_min_ps", "skew_ps",
               "top_insertion_max_ps", "top_insertion_min_ps", "tile_insertion_max_ps",
               "tile_insertion_min_ps", "tiles")
ANNOTATION_KEYS = ("unannotated_drivers", "partial_drivers")


class SessionError(Exception):
    pass


def read_session(path, mode, corner):
    if not os.path.isfile(path):
        raise SessionError("session %s %s is missing (%s)" % (mode, corner, path))
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 2:
                raise SessionError("%s:%d: unreadable line %r" % (path, number, line.rstrip()))
            key, value = fields
            if key not in TEXT_KEYS:
                try:
                    value = float(value)
                except ValueError:
                    raise SessionError("%s:%d: %s is not a number: %r" % (path, number, key, value))
            figures[key] = value

    missing = [key for key in TEXT_KEYS + NUMBER_KEYS if key not in figures]
    if not missing:
        tile_keys = sorted(key for key in figures if re.fullmatch(r"\S+_clk_ps", key))
        if figures["tiles"] < 1 or len(tile_keys) != int(figures["tiles"]):
            raise SessionError("%s: %d tiles but %d tile clock pins" % (path, figures["tiles"], len(tile_keys)))
        if figures["parasitics"] == "spef":
            missing = [key for key in ANNOTATION_KEYS if key not in figures]
    if missing:
        raise SessionError("%s: no %s" % (path, ", ".join(missing)))
    if (figures["mode"], figures["corner"]) != (mode, corner):
        raise SessionError("%s: holds %s %s, not %s %s" % (path, figures["mode"], figures["corner"], mode, corner))
    return figures


def session_faults(figures, development):
    faults = []
    if figures["stage"] != "final" and not development:
        faults.append("stage %s is no routed netlist" % figures["stage"])
    if figures["stage"] == "final" and figures["parasitics"] != "spef":
        faults.append("routed netlists timed without parasitics")
    if figures["unclocked_pins"] > 0:
        faults.append("%d register clock pins without a clock arrival" % figures["unclocked_pins"])
    for key in ANNOTATION_KEYS:
        if figures.get(key, 0) > 0:
            faults.append("%s %d" % (key, figures[key]))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--metrics", required=True, help="folder of the sessions' metrics files")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--development", action="store_true",
                        help="accept placed netlists without parasitics, and mark the summary so")
    args = parser.parse_args()

    lines = []
    failed = 0

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print("check_flat: %s" % error)
        return 1

    # Sessions
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.metrics, "flat_%s_%s.metrics" % (mode, corner))
            try:
                sessions[(mode, corner)] = read_session(path, mode, corner)
            except (OSError, SessionError) as error:
                say("check_flat: %s" % error)
                failed += 1

    stages = sorted(set(figures["stage"] for figures in sessions.values()))
    if len(stages) > 1:
        say("check_flat: the sessions mix the stages %s" % ", ".join(stages))
        failed += 1
    if args.development:
        say("Development run: placed netlists without clock tree or parasitics, not a figure of the design.")

    # Table of sessions
    say()
    say("%-8s %-6s %-6s %10s %10s %10s %10s %10s" % ("Mode", "Corner", "Stage", "Setup", "Hold",
                                                       "Insertion", "Earliest", "Skew"))
    for (mode, corner), figures in sorted(sessions.items(), key=lambda item: (MODES.index(item[0][0]),
                                                                               CORNERS.index(item[0][1]))):
        say("%-8s %-6s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f" % (
            mode, corner, figures["stage"], figures["setup_wns_ps"], figures["hold_wns_ps"],
            figures["insertion_max_ps"], figures["insertion_min_ps"], figures["skew_ps"]))
    say("Insertion is the latest late arrival from the clk port, derate included, over the registers of")
    say("both levels. Earliest is the earliest early arrival, and skew the spread of the late arrivals.")
    say()

    # Tile clock pins in functional mode
    corners = [corner for corner in CORNERS if ("func", corner) in sessions]
    if corners:
        tiles = sorted(key[:-len("_clk_ps")] for key in sessions[("func", corners[0])] if key.endswith("_clk_ps"))
        say("Late clock arrival at each tile's clock pin in func mode (ps)")
        say("%-10s" % "Tile" + "".join("%10s" % corner for corner in corners))
        for tile in tiles:
            say("%-10s" % tile + "".join("%10.1f" % sessions[("func", corner)].get(tile + "_clk_ps", float("nan"))
                                         for corner in corners))
        say()

    # Sessions that can't be judged
    for (mode, corner), figures in sorted(sessions.items()):
        for fault in session_faults(figures, args.development):
            say("check_flat: %s %s: %s" % (mode, corner, fault))
            failed += 1

    # Targets
    targets = (
        ("flat-setup", "setup slack", "setup_wns_ps", lambda value: value >= 0.0, CORNERS, ">= 0"),
        ("flat-hold", "hold slack", "hold_wns_ps", lambda value: value >= 0.0, CORNERS, ">= 0"),
        ("flat-insertion", "clock insertion", "insertion_max_ps", lambda value: value <= INSERTION_MAX_PS,
         (CLOCK_CORNER,), "<= %.0f" % INSERTION_MAX_PS),
        ("flat-skew", "clock skew", "skew_ps", lambda value: value <= SKEW_MAX_PS,
         (CLOCK_CORNER,), "<= %.0f" % SKEW_MAX_PS),
    )
    for key, title, figure, meets, judged, bound in targets:
        misses = ["%s %s %.1f" % (mode, corner, figures[figure])
                  for (mode, corner), figures in sorted(sessions.items())
                  if corner in judged and not meets(figures[figure])]
        if not misses:
            verdict = "met"
            if key in pending:
                verdict += " (listed as %s: the row can go)" % key
        elif key in pending:
            verdict = "missed, listed as %s: %s" % (key, "; ".join(misses))
        else:
            verdict = "missed and not listed (%s): %s" % (key, "; ".join(misses))
            failed += 1
        say("check_flat: %s (ps, %s, at %s): %s" % (title, bound, " ".join(judged), verdict))

    say("check_flat: %s" % ("FAIL" if failed else "PASS"))
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print("check_flat: %s" % error)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
