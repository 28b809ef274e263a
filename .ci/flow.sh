#!/usr/bin/env bash
# flow through global placement, then the constraints, cell list, floorplan and early sign-off checks on it
set -euo pipefail
cd "$(dirname "$0")/.."

placed=build/flow/results/asap7/renamer/base/3_3_place_gp.odb

make global-place NUM_CORES=8
make check-place NUM_CORES=8
make count-excluded PLACED=$placed
make check-floorplan PLACED=$placed
make early PLACED=$placed
make vt-share PLACED=$placed
