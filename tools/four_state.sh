#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# four_state.sh : four-state reset check of the top in the simulator
# ---------------------------------------------------------------------------
# Usage: tools/four_state.sh [PLUSARG ...]
# Passes only when the bench prints its PASS line and the simulator exits 0.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/four_state}
mkdir -p "$OUT"

poppy sim -f tests/unit/chu_reset_tb.f --top chu_reset_tb --cache "$OUT/cache" "$@" > "$OUT/run.log" 2>&1
status=$?
tail -3 "$OUT/run.log"
if [ $status -ne 0 ] || ! grep -q '^chu_reset_tb: PASS$' "$OUT/run.log"; then
    echo "four_state: FAIL (exit $status), see $OUT/run.log"
    exit 1
fi
echo "four_state: PASS"
