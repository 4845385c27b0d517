#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv.py : eqcheck proof of a layout netlist against its RTL
# -----------------------------------------------------------------------------
"""Proves the functional netlist of a level equal to its RTL with eqcheck.

Settings come from the environment that the Makefile exports. The script exits
with eqcheck's own code, so only a proof (0) passes; a missing input exits 5.
"""

import os
import shutil
import subprocess
import sys
import time


def setting(name, default=None):
    value = os.environ.get(name, "").strip()
    if value:
        return value
    if default is not None:
        return default
    sys.exit(f"equiv: {name} is not set")


def words(name, default=None):
    value = setting(name, default)
    return [] if value == "none" else value.split()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    top = setting("DESIGN_TOP")
    level_dir = setting("LEVEL_DIR")
    netlist = setting("EQUIV_NETLIST", os.path.join(level_dir, "7_final_func.v"))
    stages = os.path.join(level_dir, "stages")
    libraries = words("SLOW_LIB_FILES") + words("SLOW_MACRO_LIB_FILES", "none")
    sources = words("RTL_FILES")
    clocks = words("EQUIV_CLOCKS")
    resets = dict(item.split("=") for item in words("EQUIV_RESETS"))
    reset_cycles = setting("EQUIV_RESET_CYCLES", "8")
    scan_enable = setting("SCAN_ENABLE")
    scan_out = setting("SCAN_OUT_PORT")
    wall = setting("EQUIV_WALL_S", "1800")
    threads = setting("THREADS", "4")

    for path in [netlist] + libraries + sources:
        if not os.path.isfile(path):
            print(f"equiv: {path} is missing")
            return 5

    # Working folder
    # eqcheck refuses paths through a symbolic link (build is one) and inputs
    # in its working folder, so it runs in the real folder with inputs below.
    work = os.path.realpath(os.path.join(level_dir, "equiv"))
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    shutil.copy(netlist, os.path.join(inputs, "net.v"))
    if os.path.isdir(stages):
        shutil.copytree(stages, os.path.join(inputs, "st"))

    # Reference
    # The scan outputs, which the RTL ties low, are left out as in the
    # functional netlist.
    reference = ["gatesyn", "ref", "--top", top, "--ignore-assertions",
                 "--remove-port", scan_out, "--threads", threads,
                 "--findings", os.path.join(inputs, "findings.txt"),
                 "-o", os.path.join(inputs, "ref.v")]
    for library in libraries:
        reference += ["--lib", os.path.realpath(library)]
    reference += [os.path.realpath(source) for source in sources]
    with open(os.path.join(work, "ref.log"), "w") as log:
        status = subprocess.call(reference, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(os.path.join(inputs, "ref.v")):
        print(f"equiv: the reference was not written (exit {status}), see {work}/ref.log")
        return 5

    # Values that the RTL leaves open (reads past an end, x) may take any value
    # in the netlist, as synthesis chose them.
    findings = open(os.path.join(inputs, "findings.txt")).read().split("\n")
    loose = [line for line in findings
             if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]

    # Job
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(os.path.realpath(library) for library in libraries)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"constants: {{{scan_enable}: 0}}",
        "reset: {" + ", ".join(f"{port}: {value}" for port, value in resets.items()) + "}",
        f"reset_cycles: {reset_cycles}",
        f"budget_wall_s: {wall}",
        f"threads: {threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(clocks) > 1:
        # Crossings between the clocks are left to the sign-off crossing check.
        job.append("control_rule: off")
    if os.path.isdir(os.path.join(inputs, "st")):
        job.append("hints: ['in/st']")
    with open(os.path.join(work, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")

    # Proof
    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work,
                                 stdout=log, stderr=subprocess.STDOUT)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or reference refused", 5: "could not run"}.get(status, "unknown exit")
    print(f"equiv: {top} {verdict} (exit {status}) in {time.time() - start:.0f} s, see {work}/run.log")
    return status


if __name__ == "__main__":
    sys.exit(main())
