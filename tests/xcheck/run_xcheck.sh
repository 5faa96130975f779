#!/bin/bash
# Four-state reset check of the engine RTL
#
# Usage: tests/xcheck/run_xcheck.sh WORK_DIR [FAULT_PATCH]
# SIM_RUN is the simulator command, which takes a file list as its last
# argument (tools/checks.mk). With a patch, the check runs on a copy of rtl/
# in WORK_DIR with the patch applied. Exit 0 on XCHECK PASS, 1 on XCHECK
# FAIL, 2 when the check could not run.

set -u
cd "$(dirname "$0")/../.." || exit 2
source tests/rtl_copy.sh
work=${1:-}
fault=${2:-}
timeout_s=${XCHECK_TIMEOUT:-600}

if [ -z "$work" ]; then
    echo "usage: $0 WORK_DIR [FAULT_PATCH]"
    exit 2
fi
if [ -z "${SIM_RUN:-}" ]; then
    echo "SIM_RUN must be set (tools/checks.mk)"
    exit 2
fi
for file in rtl/conv_pkg.sv rtl/conv_engine.sv tb/cells/ICGx1_ASAP7_75t_R.sv tests/xcheck/xcheck_tb.sv $fault; do
    if [ ! -s "$file" ]; then
        echo "missing $file"
        exit 2
    fi
done
mkdir -p "$work"
rm -f "$work/sim.log" "$work/files.f"

# Apply the fault to a copy of the RTL
rtl=rtl
if [ -n "$fault" ]; then
    rtl=$work/rtl
    rm -rf "$rtl"
    cp -r rtl "$rtl"
    if ! apply_fault "$rtl" "$fault"; then
        echo "XCHECK FAIL: the patch does not apply"
        exit 2
    fi
fi

# List the sources, the package first
write_sources "$rtl" "$work/files.f" tb/cells/ICGx1_ASAP7_75t_R.sv tests/xcheck/xcheck_tb.sv
echo "sources: $(tr '\n' ' ' < "$work/files.f")"

# Simulate
start=$(date +%s)
timeout "$timeout_s" $SIM_RUN "$work/files.f" > "$work/sim.log" 2>&1
status=$?
echo "simulated in $(( $(date +%s) - start )) s, log in $work/sim.log"
grep -v '^cycle \|warning' "$work/sim.log" | head -n 40
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$work/sim.log" | tail -n 1)
if [ "$verdict" = "XCHECK PASS" ] && [ $status -eq 0 ]; then
    exit 0
fi
if [[ $verdict == "XCHECK FAIL"* ]]; then
    grep -v '^cycle \|warning' "$work/sim.log" | tail -n 3
    exit 1
fi
echo "XCHECK FAIL: no verdict, or the simulator exited with $status"
exit 2
