#!/usr/bin/env bash
# flow through global placement, then the constraints, cell list, floorplan and early sign-off checks on it
set -uo pipefail
cd "$(dirname "$0")/.."

placed=build/flow/results/asap7/renamer/base/3_3_place_gp.odb

make global-place NUM_CORES=8 || exit 1

# checks on the placed database
# The checks are called with -o on the database because otherwise the stamp
# rules behind it run in two make sessions at once and race on the same
# stamp files. check-place gets 6 threads to stay within 15 cores beside the
# 8 jobs of the early sign-off, which runs in the background.
early_log=build/ci/flow-early.log
mkdir -p build/ci
make -o $placed early PLACED=$placed > $early_log 2>&1 &
early=$!

status=0
make -o $placed check-place NUM_CORES=6 || status=1
make -o $placed count-excluded PLACED=$placed || status=1
make -o $placed check-floorplan PLACED=$placed || status=1
make -o $placed vt-share PLACED=$placed || status=1

wait $early || status=1
cat $early_log
exit $status
