#!/bin/bash
# Bench runs on a variant of the engine RTL: another column count, a test
# fault, or both
#
# Usage: tests/variants/run_variant.sh WORK_DIR COLS FAULT_PATCH RUN...
# COLS is the value that the copy of conv_pkg takes, or - to keep the
# package's. FAULT_PATCH is a patch for the copy of rtl/, or - for none.
# BENCH_SIM_RUN is the simulator command, which takes the file list as
# "-f FILE" and then the plusargs (tools/checks.mk). Exit 0 when every run
# ends in BENCH PASS, 1 when a run ends in BENCH FAIL and every run gave a
# verdict, 2 when the check could not run or a run gave no verdict.

set -u
cd "$(dirname "$0")/../.." || exit 2
source tests/rtl_copy.sh
work=${1:-}
cols=${2:-}
fault=${3:-}
shift 3 2> /dev/null || { echo "usage: $0 WORK_DIR COLS FAULT_PATCH RUN..."; exit 2; }
runs=("$@")
timeout_s=${VARIANT_TIMEOUT:-300}
period=0.90909

if [ -z "$work" ] || [ -z "$cols" ] || [ -z "$fault" ] || [ ${#runs[@]} -eq 0 ]; then
    echo "usage: $0 WORK_DIR COLS FAULT_PATCH RUN..."
    exit 2
fi
if [ -z "${BENCH_SIM_RUN:-}" ]; then
    echo "BENCH_SIM_RUN must be set (tools/checks.mk)"
    exit 2
fi
[ "$fault" = "-" ] && fault=""
for file in rtl/conv_pkg.sv rtl/conv_engine.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/bench_pkg.sv tb/conv_engine_tb.sv $fault; do
    if [ ! -s "$file" ]; then
        echo "missing $file"
        exit 2
    fi
done

# The copy of the RTL
rtl=$work/rtl
rm -rf "$rtl"
mkdir -p "$work"
cp -r rtl "$rtl"
if [ "$cols" != "-" ]; then
    if ! [[ $cols =~ ^[0-9]+$ ]]; then
        echo "COLS must be a number or -, not $cols"
        exit 2
    fi
    if [ "$(grep -cE '^  localparam int COLS = [0-9]+;' "$rtl/conv_pkg.sv")" -ne 1 ]; then
        echo "conv_pkg has no single line 'localparam int COLS = N;'"
        exit 2
    fi
    sed -i -E "s/^  localparam int COLS = [0-9]+;/  localparam int COLS = $cols;/" "$rtl/conv_pkg.sv"
    echo "COLS set to $cols in $rtl/conv_pkg.sv"
fi
if [ -n "$fault" ] && ! apply_fault "$rtl" "$fault"; then
    echo "the patch does not apply"
    exit 2
fi

# List the sources, the package first
write_sources "$rtl" "$work/files.f" tb/cells/ICGx1_ASAP7_75t_R.sv tb/bench_pkg.sv tb/conv_engine_tb.sv

# Run each
passed=0
failed=0
unknown=0
for run in "${runs[@]}"; do
    log=$work/$run.log
    start=$(date +%s)
    # shellcheck disable=SC2086
    timeout "$timeout_s" $BENCH_SIM_RUN -f "$work/files.f" "+test=$run" "+period_ns=$period" > "$log" 2>&1
    status=$?
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    final=$(grep -v '^\s*$' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$final" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        verdict="BENCH PASS"
        passed=$((passed + 1))
    elif grep -q 'BENCH FAIL' "$log" || [ "$last" = "BENCH FAIL" ]; then
        verdict="BENCH FAIL"
        failed=$((failed + 1))
    else
        verdict="no verdict (exit $status)"
        unknown=$((unknown + 1))
    fi
    printf '%-14s %4d s  %s\n' "$run" "$(( $(date +%s) - start ))" "$verdict"
    if [ "$verdict" != "BENCH PASS" ]; then
        grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
        [ "$verdict" = "BENCH FAIL" ] || tail -n 5 "$log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed, $unknown without a verdict; logs in $work"
[ $unknown -eq 0 ] || exit 2
[ $failed -eq 0 ] || exit 1
exit 0
