#!/bin/sh
# Build the engine testbench in Verilator and run every bench run
#
# Usage: tb/run_bench.sh [RTL_DIR [BUILD_DIR]], by default rtl and build/bench

set -u
cd "$(dirname "$0")/.." || exit 2
rtl=${1:-rtl}
out=${2:-build/bench}
period=0.90909
runs="workload grouped_g4 grouped_g8 depthwise group_sizes back_to_back core_reset axi_reset credits registers bias_range test_mode"

# Check the sources
for file in "$rtl/conv_pkg.sv" "$rtl/conv_engine.sv" tb/cells/ICGx1_ASAP7_75t_R.sv tb/bench_pkg.sv tb/conv_engine_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        exit 2
    fi
done
for name in g4 g8 dw groups bias; do
    if [ ! -f "tests/cases/$name.cfg.hex" ]; then
        echo "missing tests/cases/$name.cfg.hex (python3 model/gen_cases.py writes it)"
        exit 2
    fi
done

# Build once
sources="$rtl/conv_pkg.sv"
for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/conv_pkg.sv" ] || sources="$sources $file"
done
sources="$sources tb/cells/ICGx1_ASAP7_75t_R.sv tb/bench_pkg.sv tb/conv_engine_tb.sv"
mkdir -p "$out"
echo "building: $sources"
start=$(date +%s)
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module conv_engine_tb \
        -j 4 --build-jobs 4 -Mdir "$out/obj" -o conv_engine_tb $sources > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "build failed"
    exit 2
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each
passed=0
failed=0
total_start=$(date +%s)
for run in $runs; do
    start=$(date +%s.%N)
    "$out/obj/conv_engine_tb" "+test=$run" "+period_ns=$period" +verilator+quiet > "$out/$run.log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v "^- " "$out/$run.log" | tail -n 1)
    grep '^FIGURE' "$out/$run.log"
    printf '%-14s %6.2f s  %s\n' "$run" "$seconds" "$last"
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/$run.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        grep -m 5 '^ERROR' "$out/$run.log"
    fi
done
echo "total $(( $(date +%s) - total_start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
