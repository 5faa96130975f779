#!/usr/bin/env bash
# Full build and sign-off of every level

set -u
cd "$(dirname "$0")/.."

threads=4
out=build/signoff_all
mkdir -p "$out"
source tests/steps.sh

# Judge a whole sign-off run by its verdict: only PASS signs a level off.
# The run records its figures in runs/signoff.csv, which is committed with
# the run's record.
signoff_level() {
  local config=$1
  signoff run "$config" -j "$threads" --record 2>&1 | tee "$out/last_signoff.log"
  local verdict
  verdict=$(last_verdict)
  echo "verdict: ${verdict:-none}"
  [ "$verdict" = "PASS" ]
}

# Build every level to GDS, the tile first
step tile_gds make gds-tile
step tile_views make views-tile
step engine_gds make gds-engine
step engine_views make views-engine
step tile_modes make modes-tile
step engine_modes make modes-engine

# The sign-off command at each level, one whole run at a time
step tile_signoff signoff_level signoff/tile.toml
step engine_signoff signoff_level signoff/engine.toml

# The project's own checks
step xstate make check-xstate
step scan_tile make check-scan-tile SCAN_TILE_ODB=build/flow/tile/final.odb
step scan_engine make check-scan-engine SCAN_ENGINE_ODB=build/flow/engine/final.odb
step floorplan make check-floorplan
step floorplan_engine_fault make check-floorplan-engine-fault
step flat_timing make flat-timing
step view_agreement make view-agreement
step instance_drop make instance-drop
step slvt_share make slvt-share
step thermal make thermal

finish_steps
