#!/usr/bin/env bash
# rebuild the level to GDS, then run the sign-off command and the project's
# own checks on it; every step runs, and the closing line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
build=${BUILD:-build/flow}
results=$build/results/asap7/renamer/base
eco_results=$build/results/asap7/renamer/eco
list=$build/cells/dont_use.txt
passed=0
failed=0
failures=()
started=$SECONDS

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED after $((SECONDS - start)) s"
  fi
}

# layout
if ! make build/renamer/final.gds BUILD=$build NUM_CORES=$threads; then
  echo "signoff: the flow stopped before GDS"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "=== flow to GDS: $((SECONDS - started)) s"

# the sign-off command, every check in both modes, on the flow's database
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
step "signoff renamer" signoff run signoff/renamer.toml -j $threads --out build/signoff/renamer ${SIGNOFF_ARGS:-}

# The last misses are mended by the routed ECO eco/signoff_misses.tcl, which
# finds them in its own view of the routed database and keeps it when there
# are none. Its result is the hand-off database, signed against the flow's.
step eco make build/renamer_eco/final.gds BUILD=$build NUM_CORES=$threads ECO_EDITS=eco/signoff_misses.tcl

# When the ECO found nothing to mend it keeps the routed database, and its
# final stage writes the same database and netlist again. Sign-off's frozen
# check then stops with "frozen.start is the final layout itself", so in that
# case the ECO's database is shown equal to the flow's, which is signed above
# as renamer, and renamer_eco is not signed again.
eco_log=$build/logs/asap7/renamer/base/5_4_eco.log
same_as_flow() {
  grep -q '^eco: no edits' "$eco_log" &&
    cmp "$results/6_final.odb" "$eco_results/6_final.odb" &&
    cmp "$results/6_final.v" "$eco_results/6_final.v"
}
if grep -q '^eco: no edits' "$eco_log" 2>/dev/null; then
  step "eco unchanged" same_as_flow
  echo "=== signoff renamer_eco: not run; the closing ECO made no edit, so the hand-off database is the flow's, signed as renamer"
else
  step "signoff renamer_eco" signoff run signoff/renamer_eco.toml -j $threads --out build/signoff/renamer_eco ${SIGNOFF_ARGS:-}
fi

# own checks: excluded cells in every netlist from synthesis to the ECO
for netlist in $results/1_2_yosys.v $results/2_floorplan.odb $results/3_place.odb $results/4_cts.odb \
  $results/5_route.odb $results/6_final.odb $results/6_final.v $eco_results/6_final.odb $eco_results/6_final.v; do
  step "count-excluded ${netlist#$build/results/asap7/renamer/}" python3 scripts/count_excluded.py --list $list $netlist
done

# own checks on the hand-off database: SLVT share, floorplan and scan
# targets, drop estimate, clock tree, scan shift, reset
step ir-floorplan make ir-floorplan BUILD=$build
step vt-share python3 scripts/vt_share.py $eco_results/6_final.odb
step check-floorplan make check-floorplan BUILD=$build PLACED=$eco_results/6_final.odb
step clock-tree-cts make clock-tree BUILD=$build ODB=$results/4_cts.odb
step clock-tree-final make clock-tree BUILD=$build ODB=$eco_results/6_final.odb SPEF=$eco_results/6_final.spef
step scan-shift make scan-shift BUILD=$build NETLIST=$eco_results/6_final.v
step reset-xsim bash scripts/reset_xsim.sh

echo "=== total: $((SECONDS - started)) s"
echo "sign-off steps failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
