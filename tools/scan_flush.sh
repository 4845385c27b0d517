#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_flush.sh : scan shift test of a netlist in the simulator
# ---------------------------------------------------------------------------
# Usage: tools/scan_flush.sh LEVEL NETLIST CHAINS [TILE_NETLIST TILE_CHAINS]
# Settings from the environment: OUT (output folder), SCAN_STAGES, THREADS.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ] && [ $# -ne 5 ]; then
    echo "usage: $0 LEVEL NETLIST CHAINS [TILE_NETLIST TILE_CHAINS]"
    exit 2
fi
LEVEL=$1
NETLIST=$2
CHAINS=$3
TILE_NETLIST=${4:-}
TILE_CHAINS=${5:-}
OUT=${OUT:-build/scan_flush/$LEVEL}
THREADS=${THREADS:-4}
PYTHON=${PYTHON:-python3}
CELL_MODELS=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

for input in "$NETLIST" "$CHAINS" $TILE_NETLIST $TILE_CHAINS; do
    if [ ! -f "$input" ]; then
        echo "scan_flush: FAIL, $input is missing"
        exit 1
    fi
done
rm -rf "$OUT/include" "$OUT/run.log"
mkdir -p "$OUT/include" "$OUT/cells"

# Expected lengths and inversions
tile_options=()
if [ -n "$TILE_NETLIST" ]; then
    tile_options=(--tile-netlist "$TILE_NETLIST" --tile-chains "$TILE_CHAINS")
fi
$PYTHON scripts/check_scan_flush.py prepare --level "$LEVEL" --netlist "$NETLIST" --chains "$CHAINS" \
    "${tile_options[@]}" --stages "${SCAN_STAGES:-}" --out "$OUT/include" || exit 1

# Cell models for every threshold flavour
# The kit ships the RVT models only. Each flavour gets a renamed copy, and the
# kit's ICGx1 gives way to the bench's own model of it.
for flavour in R L SL; do
    for model in "$CELL_MODELS"/asap7sc7p5t_*.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" |
        awk -v skip="ICGx1_ASAP7_75t_R" '
            $1 == "module" && $2 == skip { dropping = 1 }
            !dropping { print }
            dropping && $1 == "endmodule" { dropping = 0 }' \
        > "$OUT/cells/${flavour}_$(basename "$model")"
    done
done

{
    ls "$OUT"/cells/*.v
    echo tb/models/ICGx1_ASAP7_75t_R.sv
    echo tb/models/fakeram_256x128.v
    [ -n "$TILE_NETLIST" ] && echo "$TILE_NETLIST"
    echo "$NETLIST"
    echo tb/scan/scan_flush_tb.sv
} > "$OUT/files.f"

# Simulation
start=$(date +%s)
poppy sim -f "$OUT/files.f" --top scan_flush_tb -nospecify +incdir+"$OUT/include" \
    --threads "$THREADS" --cache "$OUT/cache" > "$OUT/run.log" 2>&1
status=$?
echo "scan_flush: simulation of $LEVEL took $(( $(date +%s) - start )) s, exit $status"

$PYTHON scripts/check_scan_flush.py judge --expect "$OUT/include/scan_chains.json" --log "$OUT/run.log"
verdict=$?
if [ $status -ne 0 ] || [ $verdict -ne 0 ]; then
    tail -5 "$OUT/run.log" | grep -v '^SCAN'
    echo "scan_flush: FAIL, see $OUT/run.log"
    exit 1
fi
echo "scan_flush: PASS"
