#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_top_units.py : builds and runs the unit testbenches with a file list
# ---------------------------------------------------------------------------
"""Generates model vectors, builds every unit testbench that has a file list and runs it.

Every run must print its pass line and exit 0. The build folder holds the
vectors, one object folder for each testbench and one log for each build and run.
"""
import argparse
import concurrent.futures
import os
import re
import sys
import time

from run_tile_unit import run

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# The clock gate cell comes from the kit's own simulation model unless the
# file list names the local one.
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# SRAM macro model for file lists that leave it out
SRAM_MODEL = "tb/models/fakeram_256x128.v"

# Pass lines
COUNT_LINE = re.compile(r"^(\d+) passed, 0 failed$")
TALLY_LINE = re.compile(r"^\d+ passed, \d+ failed$")
BENCH_LINE = re.compile(r"^BENCH PASS$")
RESET_LINE = re.compile(r"^chu_reset_tb: PASS$")

# Vectors: folder or file under the build folder, generator and its arguments
VECTORS = [
    ("fill.txt", "fill_vectors.py", ["--seed", "1", "--out", "{out}"]),
    ("fill_steady.txt", "fill_vectors.py", ["--seed", "2", "--steady", "--out", "{out}"]),
    ("tile_arith", "tile_arith_vectors.py", ["--out", "{out}"]),
    ("ray_input", "ray_input_vectors.py", ["{out}"]),
    ("reduction", "reduction_vectors.py", ["{out}"]),
    ("smoke", "chu_smoke_vectors.py", ["{out}"]),
    ("smoke_rays", "chu_smoke_vectors.py", ["{out}", "200", "1"]),
]

# Runs: label, testbench, plusargs, pass line
# The unknown check of chu_reset_tb cannot fire in this two-state build, so
# here it only shows that the top comes out of each reset and runs. The
# four-state run lives with the other tool scripts.
RUNS = [
    ("mul2", "mul2_tb", [], COUNT_LINE),
    ("hit", "hit_tb", ["+vectors={build}/tile_arith/hit.hex"], COUNT_LINE),
    ("secant", "secant_tb", ["+vectors={build}/tile_arith/secant.hex"], COUNT_LINE),
    ("ring", "ring_tb", [], BENCH_LINE),
    ("reduction", "reduction_tb", ["+vectors={build}/reduction"], BENCH_LINE),
    ("ray_input", "ray_input_tb", ["+vectors={build}/ray_input"], BENCH_LINE),
    ("fill", "fill_tb", ["+vectors={build}/fill.txt"], COUNT_LINE),
    ("fill_steady", "fill_tb", ["+vectors={build}/fill_steady.txt", "+steady"], COUNT_LINE),
    ("smoke", "chu_smoke_tb", ["+vectors={build}/smoke"], BENCH_LINE),
    ("smoke_rays", "chu_smoke_tb", ["+vectors={build}/smoke_rays"], BENCH_LINE),
    ("smoke_reset", "chu_smoke_tb", ["+vectors={build}/smoke_rays", "+reset_at=300"], BENCH_LINE),
    ("reset", "chu_reset_tb", [], RESET_LINE),
]


def build(bench, folder, cell_model, threads):
    listing = os.path.join("tests", "unit", bench + ".f")
    with open(os.path.join(ROOT, listing)) as handle:
        sources = handle.read()
    # Benches without a timescale get 1 ns units, so that a 0.357 ns half
    # period is not rounded to zero.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads), "-Wno-fatal",
               "-f", listing]
    if "chu_clock_gate" in sources and "ICGx1" not in sources:
        command += ["-v", cell_model, "-Wno-SPECIFYIGN"]
    if "chu_sram_256x128" in sources and "fakeram" not in sources:
        command += ["-v", SRAM_MODEL]
    command += ["--top-module", bench, "--Mdir", os.path.relpath(os.path.join(folder, bench), ROOT), "-o", bench]
    return run(command, os.path.join(folder, "build_%s.log" % bench))


def simulate(label, binary, plusargs, pattern, log):
    started = time.time()
    result = run([binary] + plusargs, log)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and any(pattern.match(line) for line in lines)
    return label, passed, time.time() - started, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "u_unit"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="+", metavar="LABEL", help="run these labels only")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cell_model = os.path.join(flow_home, CELL_MODEL)
    if not os.path.isfile(cell_model):
        sys.exit("run_top_units: no clock gate model at %s" % cell_model)
    folder = os.path.abspath(args.build)
    vectors = os.path.join(folder, "vectors")
    os.makedirs(vectors, exist_ok=True)
    runs = [entry for entry in RUNS if not args.only or entry[0] in args.only]
    if not runs:
        sys.exit("run_top_units: no run matches %s" % " ".join(args.only))

    # Vectors
    for name, script, arguments in VECTORS:
        out = os.path.join(vectors, name)
        command = [sys.executable, os.path.join("tests", "unit", script)] + [a.format(out=out) for a in arguments]
        result = run(command)
        if result.returncode != 0:
            sys.exit("run_top_units: vectors %s failed\n%s" % (name, result.stdout))
        print("vectors %-14s %s" % (name, result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""))

    # Builds, one after the other, each with all threads
    failures = 0
    binaries = {}
    for bench in sorted({entry[1] for entry in runs}):
        started = time.time()
        result = build(bench, folder, cell_model, args.threads)
        binary = os.path.join(folder, bench, bench)
        if result.returncode != 0 or not os.path.isfile(binary):
            print("%-14s build FAIL, see %s" % (bench, os.path.join(folder, "build_%s.log" % bench)))
            continue
        binaries[bench] = binary
        print("%-14s built in %.0f s" % (bench, time.time() - started))

    # Runs, one on each thread
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for label, bench, plusargs, pattern in runs:
            if bench not in binaries:
                continue
            plusargs = [p.format(build=vectors) for p in plusargs]
            log = os.path.join(folder, "run_%s.log" % label)
            jobs.append(pool.submit(simulate, label, binaries[bench], plusargs, pattern, log))
    results = {job.result()[0]: job.result() for job in jobs}

    for label, bench, _, _ in runs:
        if label not in results:
            failures += 1
            print("%-14s FAIL (no build)" % label)
            continue
        _, passed, seconds, lines = results[label]
        failures += 0 if passed else 1
        print("%-14s %-4s %6.1f s" % (label, "PASS" if passed else "FAIL", seconds))
        shown = [line for line in lines if line.startswith(("FAIL", "ERROR", "BENCH", "LATENCY"))
                 or TALLY_LINE.match(line) or line.startswith(bench.replace("_tb", ""))]
        for line in shown[:12]:
            print("    " + line)
    print("%d passed, %d failed" % (len(runs) - failures, failures))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
