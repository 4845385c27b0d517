#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bench_sim.sh : testbench runs in the four-state simulator (Poppy)
# ---------------------------------------------------------------------------
# Usage: tools/bench_sim.sh [RUN ...]   (every run in tests/cases by default)
set -uo pipefail
cd "$(dirname "$0")/.."

PERIOD_NS=${PERIOD_NS:-0.714}
SEED=${SEED:-1}
OUT=build/bench_sim
mkdir -p "$OUT"

# Sources: packages first, then the RTL, the cell and macro models, and the bench
{
    find rtl -name '*_pkg.sv' | sort
    find rtl -name '*.sv' ! -name '*_pkg.sv' | sort
    find tb/models -name '*.v' -o -name '*.sv' | sort
    echo tb/chu_tb.sv
} > "$OUT/files.f"

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    for control in tests/cases/*.ctl.hex; do
        runs+=("$(basename "$control" .ctl.hex)")
    done
fi

failed=0
for run in "${runs[@]}"; do
    start=$(date +%s.%N)
    poppy sim -f "$OUT/files.f" --top chu_tb --seed "$SEED" --cache "$OUT/cache" \
        "+test=$run" "+period_ns=$PERIOD_NS" > "$OUT/$run.log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$OUT/$run.log" | tail -1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        failed=1
        verdict="${verdict:-no verdict} (exit $status)"
    fi
    printf '%-12s %6.1f s  %s\n' "$run" "$seconds" "$verdict"
done
exit $failed
