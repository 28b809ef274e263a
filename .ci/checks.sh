#!/usr/bin/env bash
# every CI step runs, and the closing line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# The function sign-off runs with -j 7 beside the flow's 8 threads to stay
# within the 15 cores of the CI machine. count-excluded-case and
# eco-dont-use-case run ahead of the flow in the same lane because they and
# the flow write the cell list and its stamp under build/flow.
function_lane=(signoff-function model-tests reset-xsim reset-xsim-case vt-share-case scan-shift-case)
flow_lane=(count-excluded-case eco-dont-use-case flow)

run() {
  case $1 in
    signoff-function) signoff run signoff/renamer.toml -j 7 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function ;;
    model-tests) make -C model test ;;
    reset-xsim) bash scripts/reset_xsim.sh ;;
    reset-xsim-case) bash scripts/reset_xsim.sh --case ;;
    vt-share-case) make vt-share-case ;;
    scan-shift-case) make scan-shift-case ;;
    count-excluded-case) make count-excluded-case ;;
    eco-dont-use-case) make eco-dont-use-case ;;
    flow) bash .ci/flow.sh ;;
    *) echo "checks: no step named $1"; return 1 ;;
  esac
}

lane() {
  local name start status
  for name in "$@"; do
    start=$SECONDS
    run "$name" > "$logs/$name.log" 2>&1
    status=$?
    echo "$status $((SECONDS - start))" > "$logs/$name.status"
    echo "checks: $name ended with status $status after $((SECONDS - start)) s"
  done
}

uptime
lane "${function_lane[@]}" &
lane "${flow_lane[@]}" &
wait

# logs in step order, then the tail of each failed step
passed=0
failed=0
failures=()
for name in "${function_lane[@]}" "${flow_lane[@]}"; do
  echo "=== $name"
  if [ -f "$logs/$name.log" ]; then
    cat "$logs/$name.log"
  else
    echo "checks: $name wrote no log"
  fi
  status=
  seconds=
  if [ -f "$logs/$name.status" ]; then
    read -r status seconds < "$logs/$name.status"
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed in $seconds s"
  elif [ -n "$status" ]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED with status $status after $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED, the step did not finish"
  fi
done

for name in ${failures[@]+"${failures[@]}"}; do
  echo "=== tail of $name"
  tail -n 20 "$logs/$name.log" 2>/dev/null
done

uptime
echo "CI steps failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
