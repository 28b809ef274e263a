#!/usr/bin/env bash
# four-state reset simulation of the renamer top with Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=build/reset_xsim
RTL=rtl
CASE=0

while [ $# -gt 0 ]; do
  case $1 in
    --case) CASE=1 ;;
    --rtl) RTL=$2; shift ;;
    *) echo "usage: scripts/reset_xsim.sh [--case] [--rtl DIR]"; exit 2 ;;
  esac
  shift
done

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "reset_xsim: $tool is not on PATH"; exit 1; }
done

simulate() {
  local rtl=$1
  local work=$2
  rm -rf "$work"
  mkdir -p "$work"
  python3 scripts/liberty_models.py --liberty-dir "$FLOW_HOME/platforms/asap7/lib/NLDM" \
    --output "$work/cells.v" "$rtl"/*.sv || return 1
  # Icarus cannot run concurrent assertions, so they are left out here
  if ! iverilog -g2012 -gsupported-assertions -o "$work/reset_x.vvp" -s reset_x_tb \
    tests/cases/reset_x_tb.sv "$rtl"/*.sv sram/*.sv "$work/cells.v" > "$work/compile.log" 2>&1; then
    grep -E "error" "$work/compile.log" | sort -u | head -n 20
    echo "reset_xsim: Icarus did not compile the design, see $work/compile.log"
    return 1
  fi
  timeout 600 vvp -n "$work/reset_x.vvp" > "$work/reset_x.log" 2>&1 || true
  grep -E "^reset_x:|^ERROR" "$work/reset_x.log" || true
  [ "$(tail -n 2 "$work/reset_x.log" | head -n 1)" = "BENCH PASS" ] && ! grep -q "^ERROR" "$work/reset_x.log"
}

if [ $CASE = 0 ]; then
  if simulate "$RTL" "$BUILD/main"; then
    echo "reset_xsim: passed"
  else
    echo "reset_xsim: failed, logs in $BUILD/main"
    exit 1
  fi
  exit 0
fi

# the case drops the reset of the APB access flag, which an access waiting across the APB reset exposes
rm -rf "$BUILD/case"
mkdir -p "$BUILD/case/rtl"
cp "$RTL"/*.sv "$BUILD/case/rtl/"
sed -i "/^      taken <= 1'b0;$/d" "$BUILD/case/rtl/apb_regs.sv"
if cmp -s "$RTL/apb_regs.sv" "$BUILD/case/rtl/apb_regs.sv"; then
  echo "reset_xsim: the case found no reset of taken in apb_regs.sv to remove"
  exit 1
fi

if simulate "$BUILD/case/rtl" "$BUILD/case/sim"; then
  echo "reset_xsim: the RTL without the reset of taken passed"
  exit 1
fi
if ! grep -q "apb_pready is unknown" "$BUILD/case/sim/reset_x.log"; then
  echo "reset_xsim: the case failed without an unknown apb_pready, see $BUILD/case/sim/reset_x.log"
  exit 1
fi
echo "reset_xsim: failed as expected"
