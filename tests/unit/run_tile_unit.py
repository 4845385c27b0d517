#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_tile_unit.py : builds and runs the tile testbench runs
# ---------------------------------------------------------------------------
"""Generates model vectors, builds the tile testbench with Verilator and runs it.

Every run must end in PASS. The build folder holds the vectors, the Verilator
objects and one log for each run.
"""
import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

SOURCES = [
    "rtl/tile/chu_tile_pkg.sv",
    "rtl/common/chu_clock_gate.sv",
    "rtl/common/chu_mul2.sv",
    "rtl/common/chu_dot2.sv",
    "rtl/tile/chu_tile_input_buffer.sv",
    "rtl/tile/chu_cull.sv",
    "rtl/tile/chu_dispatch.sv",
    "rtl/tile/chu_secant.sv",
    "rtl/tile/chu_hit.sv",
    "rtl/tile/chu_result_merge.sv",
    "rtl/tile/chu_tile.sv",
    "tests/unit/chu_tile_tb.sv",
]

# The clock gate cell comes from the kit's own simulation model.
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Vector sets: name, seed, pairs, patch scale, mix, first pair after the reset
VECTOR_SETS = [
    ("mixed_scale0", 11, 3000, 0, "mixed", 0),
    ("mixed_scale7", 12, 3000, 7, "mixed", 0),
    ("mixed_scale3", 13, 3000, 3, "mixed", 0),
    ("survive_scale5", 14, 400, 5, "survive", 0),
    ("reset_scale2", 21, 3000, 2, "mixed", 1500),
]

# Runs: secant units, vector set, mode, testbench seed
RUNS = [
    (2, "mixed_scale0", "random", 1),
    (2, "mixed_scale7", "random", 2),
    (2, "mixed_scale3", "random", 3),
    (2, "mixed_scale0", "stream", 1),
    (2, "mixed_scale7", "stream", 1),
    (2, "mixed_scale3", "single", 1),
    (2, "survive_scale5", "stream", 1),
    (2, "reset_scale2", "random", 4),
    (2, "reset_scale2", "stream", 5),
    (1, "mixed_scale3", "random", 6),
    (1, "survive_scale5", "stream", 1),
    (3, "mixed_scale3", "random", 7),
    (3, "survive_scale5", "stream", 1),
]


def run(command, log=None):
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tile_unit"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cell_model = os.path.join(flow_home, CELL_MODEL)
    if not os.path.isfile(cell_model):
        sys.exit("run_tile_unit: no clock gate model at %s" % cell_model)
    os.makedirs(args.build, exist_ok=True)

    # Vectors
    sets = {}
    for name, seed, count, scale, mix, split in VECTOR_SETS:
        path = os.path.join(args.build, name + ".hex")
        command = [sys.executable, "tests/unit/tile_vectors.py", "--seed", str(seed), "--count", str(count),
                   "--scale", str(scale), "--mix", mix, "--out", path]
        if split:
            command += ["--split", str(split)]
        result = run(command)
        if result.returncode != 0:
            sys.exit("run_tile_unit: vectors %s failed\n%s" % (name, result.stdout))
        print("vectors %s" % name)
        for line in result.stdout.splitlines():
            print("    " + line)
        sets[name] = (path, count, scale, split)

    # Testbench builds, one for each number of secant units
    # Circular logic and signals driven from several blocks slow the simulator
    # badly, so either stops the build.
    binaries = {}
    for units in sorted({entry[0] for entry in RUNS}):
        folder = os.path.join(args.build, "units%d" % units)
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "chu_tile_tb",
                   "-GSECANT_UNITS=%d" % units, "-Wno-fatal", "-Werror-UNOPTFLAT", "-Werror-MULTIDRIVEN",
                   "-Wno-SPECIFYIGN",
                   "--Mdir", folder, "-o", "chu_tile_tb", "-v", cell_model] + SOURCES
        result = run(command, os.path.join(args.build, "build_units%d.log" % units))
        if result.returncode != 0:
            sys.exit("run_tile_unit: build for %d units failed, see %s" % (units, folder))
        binaries[units] = os.path.join(folder, "chu_tile_tb")

    # Runs
    failures = 0
    for units, name, mode, seed in RUNS:
        path, count, scale, split = sets[name]
        label = "units%d_%s_%s" % (units, name, mode)
        command = [binaries[units], "+vectors=" + path, "+count=%d" % count, "+scale=%d" % scale,
                   "+mode=" + mode, "+seed=%d" % seed]
        if split:
            command.append("+reset_at=%d" % split)
        result = run(command, os.path.join(args.build, label + ".log"))
        lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
        passed = result.returncode == 0 and "PASS" in lines
        failures += 0 if passed else 1
        print("%-40s %s" % (label, "PASS" if passed else "FAIL"))
        for line in lines:
            if line.startswith(("latency", "accept", "reset")):
                print("    " + line)
    print("%d passed, %d failed" % (len(RUNS) - failures, failures))
    if failures:
        sys.exit("run_tile_unit: %d runs failed" % failures)


if __name__ == "__main__":
    main()
