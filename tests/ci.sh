#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

threads=4
out=build/ci
mkdir -p "$out"
source tests/steps.sh

# Run the sign-off command and require a verdict line that the run is allowed
# to end on: VERDICTS, the name of the run's log, then the command's arguments
signoff_step() {
  local verdicts=$1
  local log=$2
  shift 2
  signoff run "$@" -j "$threads" > "$out/$log" 2>&1
  local status=$?
  cat "$out/$log"
  [ "$status" -eq 0 ] || return 1
  local verdict
  verdict=$(last_verdict "$log")
  echo "verdict: ${verdict:-none}"
  [ -n "$verdict" ] && [[ " $verdicts " == *" $verdict "* ]]
}

# Locked limits
step lock signoff lock

# Sources, bench, mutants and coverage at both levels, side by side
start tile_function signoff_step "OPEN PARTIAL" tile_function.signoff.log signoff/tile.toml \
  --only lock,design,bench,mutants,coverage --out build/ci/signoff_tile
step engine_function signoff_step "OPEN PARTIAL" engine_function.signoff.log signoff/engine.toml \
  --only lock,design,bench,mutants,coverage --out build/ci/signoff_engine
step tile_function joined tile_function

# Reference model
step model python3 -m unittest discover -s tests/model -v

# Own checks on the RTL
step xstate make check-xstate
step xstate_fault make check-xstate-fault
step view_agreement_fault make view-agreement-fault

# Bench runs at COLS = 6, and the bench on its two test faults
step bench_cols6 make check-bench-cols6
step bench_cols6_fault make check-bench-cols6-fault
step bench_fault make check-bench-fault

# Tile flow through placement and stitching, its checks, its proof
step tile_flow make ci-flow
step tile_equiv make equiv-tile
step tile_equiv_fault make equiv-tile-fault
step tile_floorplan make check-floorplan-tile
step floorplan_fault make check-floorplan-fault
step tile_scan make check-scan-tile
step tile_scan_fault make check-scan-tile-fault

# Constraints and taps before routing, the tile's beside the engine's steps
start tile_early signoff_step "PARTIAL" tile_early.signoff.log signoff/tile.toml \
  --early build/flow/tile/scan_stitch.def --out build/ci/early_tile
step tile_views make views-tile
step engine_synth make synth-engine
step engine_early signoff_step "PARTIAL" engine_early.signoff.log signoff/engine.toml \
  --early build/flow/engine/synth.v --out build/ci/early_engine
step tile_early joined tile_early

finish_steps
