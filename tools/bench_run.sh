#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bench_run.sh : one run of the top testbench in the simulator
# ---------------------------------------------------------------------------
# Usage: [BENCH_THREADS=N] tools/bench_run.sh LOG +test=NAME [PLUSARG ...]
# Exits with the simulator's code; the log holds the bench's own lines.
# BENCH_THREADS caps the simulator's threads, for runs side by side.
set -uo pipefail
cd "$(dirname "$0")/.."

log=$1
shift
out=$(dirname "$log")
mkdir -p "$out"

python3 - "$out/bench.f" <<'PY'
import json, sys
design = json.load(open("design.json"))
files = design["files"] + design["bench"]["files"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PY

threads=()
if [ -n "${BENCH_THREADS:-}" ]; then
    threads=(--threads "$BENCH_THREADS" --build-threads "$BENCH_THREADS")
fi

poppy sim -f "$out/bench.f" --top chu_tb --cache "$out/cache" "${threads[@]}" "$@" +period_ns=0.714 > "$log" 2>&1
