#!/bin/bash
# Scan shift check of a stitched netlist
#
# Usage: tests/scan/run_scan.sh tile WORK_DIR TILE_NETLIST TILE_CHAINS
#        tests/scan/run_scan.sh engine WORK_DIR TILE_NETLIST TILE_CHAINS ENGINE_NETLIST ENGINE_CHAINS
# SIM_RUN is the simulator command, which takes a file list as its last
# argument, and CELL_MODELS the kit's cell models (both from tools/checks.mk).
# Exit 0 on SCAN PASS, 1 on SCAN FAIL, 2 when the check could not run.

set -u
cd "$(dirname "$0")/../.." || exit 2
level=${1:-}
work=${2:-}
timeout_s=${SCAN_TIMEOUT:-1800}

# Check the inputs
case $level in
    tile) [ $# -eq 4 ] || { echo "usage: $0 tile WORK_DIR TILE_NETLIST TILE_CHAINS"; exit 2; } ;;
    engine) [ $# -eq 6 ] || { echo "usage: $0 engine WORK_DIR TILE_NETLIST TILE_CHAINS ENGINE_NETLIST ENGINE_CHAINS"; exit 2; } ;;
    *) echo "usage: $0 tile|engine WORK_DIR ..."; exit 2 ;;
esac
if [ -z "${SIM_RUN:-}" ] || [ -z "${CELL_MODELS:-}" ]; then
    echo "SIM_RUN and CELL_MODELS must be set (tools/checks.mk)"
    exit 2
fi
for file in "${@:3}" $CELL_MODELS tests/scan/scan_bench.py; do
    if [ ! -s "$file" ]; then
        echo "missing $file"
        exit 2
    fi
done
mkdir -p "$work"
rm -f "$work"/*.v "$work"/scan_tb.sv "$work"/sim.log

# Map every threshold onto the kit's RVT models, the only ones it ships
# with functional models; the thresholds of a cell share its function.
echo "inputs: ${*:3}"
sed -E 's/_ASAP7_75t_(L|SL)([ (])/_ASAP7_75t_R\2/' "$3" > "$work/tile.v"
netlists="$work/tile.v"
generate=(--level "$level" --tile-netlist "$work/tile.v" --tile-chains "$4")
if [ "$level" = engine ]; then
    sed -E 's/_ASAP7_75t_(L|SL)([ (])/_ASAP7_75t_R\2/' "$5" > "$work/engine.v"
    netlists="$netlists $work/engine.v"
    generate+=(--engine-netlist "$work/engine.v" --engine-chains "$6")
fi

# Generate the testbench from the chain order
if ! python3 tests/scan/scan_bench.py "${generate[@]}" --output "$work/scan_tb.sv"; then
    echo "SCAN FAIL: no testbench"
    exit 2
fi

# Simulate
printf '%s\n' $CELL_MODELS $netlists "$work/scan_tb.sv" > "$work/files.f"
start=$(date +%s)
timeout "$timeout_s" $SIM_RUN "$work/files.f" > "$work/sim.log" 2>&1
status=$?
echo "simulated in $(( $(date +%s) - start )) s, log in $work/sim.log"
grep -v 'warning' "$work/sim.log" | head -n 100
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -n 1)
if [ "$verdict" = "SCAN PASS" ] && [ $status -eq 0 ]; then
    exit 0
fi
if [[ $verdict == "SCAN FAIL"* ]]; then
    exit 1
fi
echo "SCAN FAIL: no verdict, or the simulator exited with $status"
exit 2
