#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

threads=4
out=build/ci
mkdir -p "$out"
source tests/steps.sh

# Require a verdict line that the run is allowed to end on: VERDICTS, then the command
signoff_step() {
  local verdicts=$1
  shift
  "$@" || return 1
  local verdict
  verdict=$(last_verdict)
  echo "verdict: ${verdict:-none}"
  [ -n "$verdict" ] && [[ " $verdicts " == *" $verdict "* ]]
}

signoff_run() {
  signoff run "$@" -j "$threads" 2>&1 | tee "$out/last_signoff.log"
  return "${PIPESTATUS[0]}"
}

# Locked limits
step lock signoff lock

# Sources, bench, mutants and coverage at both levels
step tile_function signoff_step "OPEN PARTIAL" signoff_run signoff/tile.toml \
  --only lock,design,bench,mutants,coverage --out build/ci/signoff_tile
step engine_function signoff_step "OPEN PARTIAL" signoff_run signoff/engine.toml \
  --only lock,design,bench,mutants,coverage --out build/ci/signoff_engine

# Reference model
step model python3 -m unittest discover -s tests/model -v

# Own checks on the RTL
step xstate make check-xstate
step xstate_fault make check-xstate-fault
step view_agreement_fault make view-agreement-fault

# Tile flow through placement and stitching, its checks, its proof
step tile_flow make ci-flow
step tile_equiv make equiv-tile
step tile_equiv_fault make equiv-tile-fault
step tile_floorplan make check-floorplan-tile
step floorplan_fault make check-floorplan-fault
step tile_scan make check-scan-tile
step tile_scan_fault make check-scan-tile-fault

# Constraints and taps before routing
step tile_early signoff_step "PARTIAL" signoff_run signoff/tile.toml \
  --early build/flow/tile/scan_stitch.def --out build/ci/early_tile
step tile_views make views-tile
step engine_synth make synth-engine
step engine_early signoff_step "PARTIAL" signoff_run signoff/engine.toml \
  --early build/flow/engine/synth.v --out build/ci/early_engine

finish_steps
