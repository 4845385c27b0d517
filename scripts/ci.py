#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ci.py : continuous-integration steps and their summary
# -----------------------------------------------------------------------------
"""Runs every CI step through make and exits 1 if any step failed."""

import os
import subprocess
import sys
import threading
import time

# Lanes run side by side and the steps of a lane in order. A step is a name,
# the make arguments, and whether the rest of its lane needs it to pass; a list
# of lanes in a lane forks them. After a level's flow, the steps that make its checkpoint keys share one lane, and
# sign-off runs, the scan shift and flat timing, which have no prerequisites,
# take lanes of their own. The tile's checks run beside the top's flow, and
# the top's steps take the tile views as they stand, so that no two lanes
# write the same checkpoint key. A step after a failed flow is counted as
# failed without running, because it would only repeat the flow.
# The flows run at eight threads, the count at which the layout repeats, so
# that CI builds the layout that make signoff builds and signs off.
TILE = ["LEVEL=chu_tile"]
TOP = ["LEVEL=chu", "TILE_REBUILD=0"]
# The constraints are judged on the placed database by --early; on the routed
# one CI asks for the supply grid and the macros. The router's own wiring
# check (check-route) stands for unrouted nets, since sign-off's routing
# check takes most of an hour at the top.
ROUTED_TILE = "grid"
ROUTED_TOP = "macros,grid"

# The sign-off runs of the sources come after the flows, one level at a time:
# their mutant proofs hold most of the machine's memory.
BENCH_LANES = [
    [("sign-off chu_tile",    TILE + ["THREADS=4", "bench"],     False),
     ("sign-off chu",         ["LEVEL=chu", "THREADS=4", "bench"], False)],
]

FLOW_LANES = [
    [("floorplan bad input",  ["check-floorplan-bad"],           False),
     ("slack bad input",      ["check-slack-bad"],               False),
     ("route bad input",      ["check-route-bad"],               False),
     ("utilization bad input", ["check-utilization-bad"],        False),
     ("flat bad input",       ["flat-bad"],                      False),
     ("bumps bad input",      ["bumps-bad"],                     False),
     ("links bad input",      ["report-links-bad"],              False),
     ("insertion bad input",  ["report-insertion-bad"],          False),
     ("SRAM slew bad input",  ["report-sram-slew-bad"],          False),
     ("hand-off bad input",   ["handoff-check-bad"],             False),
     ("four-state",           ["four-state"],                    False),
     ("four-state bad input", ["four-state-bad"],                False),
     ("rates",                ["rates"],                         False),
     ("rates bad input",      ["rates-bad"],                     False)],
    [("flow chu_tile",        TILE + ["THREADS=8", "final", "gds", "abstract"], True),
     [[("early chu_tile",       TILE + ["THREADS=2", "early"],                False),
       ("equivalence chu_tile", TILE + ["equiv"],                             False),
       ("floorplan chu_tile",   TILE + ["check-floorplan"],                   False),
       ("slack chu_tile",       TILE + ["check-slack", "SLACK_STAGE=final"],  False),
       ("route chu_tile",       TILE + ["check-route"],                       False),
       ("utilization chu_tile", TILE + ["check-utilization"],                 False),
       ("SLVT share chu_tile",  TILE + ["vt-share"],                          False)],
      [("routed chu_tile",      TILE + ["THREADS=2", "signoff-only", f"SIGNOFF_CHECKS={ROUTED_TILE}"], False)],
      [("scan chu_tile",        TILE + ["THREADS=2", "scan-flush"],           False),
       ("scan bad input",       ["scan-flush-bad"],                           False)],
      [("flow chu",             TOP + ["THREADS=8", "final", "gds"],          True),
       [[("early chu",            TOP + ["THREADS=2", "early"],               False),
         ("equivalence chu",      TOP + ["equiv"],                            False),
         ("floorplan chu",        TOP + ["check-floorplan"],                  False),
         ("slack chu",            TOP + ["check-slack", "SLACK_STAGE=final"], False),
         ("route chu",            TOP + ["check-route"],                      False),
         ("SLVT share chu",       TOP + ["vt-share"],                         False)],
        [("routed chu",           TOP + ["THREADS=2", "signoff-only", f"SIGNOFF_CHECKS={ROUTED_TOP}"], False)],
        [("scan chu",             TOP + ["THREADS=2", "scan-flush"],          False),
         ("flat timing",          TOP + ["THREADS=4", "flat-timing"],         False),
         ("link paths",           TOP + ["THREADS=2", "report-links"],        False),
         ("SRAM slew",            TOP + ["THREADS=2", "report-sram-slew"],    False)]]]]],
]

SIGNOFF_STEPS = ("bench", "signoff-only")


def steps_of(lane):
    for item in lane:
        if isinstance(item, tuple):
            yield item
        else:
            for branch in item:
                yield from steps_of(branch)


PHASES = [FLOW_LANES, BENCH_LANES]
ORDER = [step[0] for lanes in PHASES for lane in lanes for step in steps_of(lane)]
VERDICTS = ("SIGNOFF PASS", "SIGNOFF OPEN", "SIGNOFF PARTIAL", "SIGNOFF FAIL", "SIGNOFF ERROR")

printing = threading.Lock()
results = {}
START = time.time()


# Each step's output goes to build/ci and is printed whole when the step ends.
def run(name, arguments):
    log_path = os.path.join("build", "ci", name.replace(" ", "_") + ".log")
    command = ["make", "--no-print-directory"] + arguments
    start = time.time()
    with open(log_path, "w") as log:
        log.write(f"=== {name}: {' '.join(command)}\n")
        log.flush()
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log_path, errors="replace") as log:
        text = log.read()
    verdicts = [line.split(" (")[0].strip() for line in text.splitlines() if line.startswith(VERDICTS)]

    # A sign-off step passes on its exit code, and must also have printed a verdict.
    passed = status == 0
    note = verdicts[-1] if verdicts else ""
    if any(step in arguments for step in SIGNOFF_STEPS) and passed and not verdicts:
        passed, note = False, "no sign-off verdict"
    if not passed and not note:
        note = f"exit {status}"
    with printing:
        sys.stdout.write(text)
        print(f"=== {name}: {'PASS' if passed else 'FAIL'} after {seconds:.0f} s "
              f"(at {time.time() - START:.0f} s)  {note}\n", flush=True)
    return passed, seconds, note


def run_lane(lane, blocked=None):
    for item in lane:
        if not isinstance(item, tuple):
            run_lanes(item, blocked)
            continue
        name, arguments, needed = item
        if blocked:
            results[name] = (False, 0.0, f"not run, {blocked} failed")
            continue
        results[name] = run(name, arguments)
        if needed and not results[name][0]:
            blocked = name


def run_lanes(lanes, blocked=None):
    threads = [threading.Thread(target=run_lane, args=(lane, blocked)) for lane in lanes]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()


def main():
    os.makedirs(os.path.join("build", "ci"), exist_ok=True)
    for lanes in PHASES:
        run_lanes(lanes)

    # Summary
    print("=== summary")
    for name in ORDER:
        passed, seconds, note = results.get(name, (False, 0.0, "not run"))
        print(f"{'PASS' if passed else 'FAIL':<6}{name:<24}{seconds:>7.0f} s  {note}")
    failed = sum(1 for name in ORDER if not results.get(name, (False,))[0])
    print(f"wall time {time.time() - START:.0f} s")
    print(f"{len(ORDER) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
