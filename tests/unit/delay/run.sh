#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : builds and runs the sample delay testbench
# ----------------------------------------------------------------------------
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${DELAY_BUILD:-$root/build/delay}"
seed="${DELAY_SEED:-1}"
mkdir -p "$work"

# The stand-in model takes the place of the RTL with "run.sh model"
case "${1:-rtl}" in
  rtl)   dut="$root/rtl/cgh_sample_delay.sv" ;;
  model) dut="$here/models/shift_delay.sv" ;;
  *)     echo "usage: run.sh [rtl|model]"; exit 2 ;;
esac

# ----------------------------------------------------------------------------
# Build and run one variant
# ----------------------------------------------------------------------------
bench() {
  local name=$1 design=$2
  rm -f "$work/run_$name.log"
  printf '%s\n' "$design" "$here/tb_cgh_sample_delay.sv" > "$work/$name.f"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_cgh_sample_delay --Mdir "$work/obj_$name" \
    -f "$work/$name.f" > "$work/build_$name.log" 2>&1 \
    || { tail -20 "$work/build_$name.log"; return 1; }
  "$work/obj_$name/Vtb_cgh_sample_delay" +seed="$seed" +verilator+seed+"$seed" \
    > "$work/run_$name.log" 2>&1
}

status=0

echo "== ${1:-rtl}"
bench design "$dut" || true
grep -E '^(DEPTH|delay:|watchdog)' "$work/run_design.log" 2>/dev/null || true
grep -q '^BENCH PASS$' "$work/run_design.log" 2>/dev/null || status=1

# The delay one stage short must fail at every depth
echo "== negative case"
if bench short "$here/models/short_delay.sv"; then
  echo "the short delay passed"
  status=1
elif grep -q '^BENCH FAIL' "$work/run_short.log" \
    && [ "$(grep -c '^DEPTH [0-9]*: FAIL' "$work/run_short.log")" -eq 8 ]; then
  echo "the short delay fails at all 8 depths, as it must"
else
  cat "$work/run_short.log" 2>/dev/null || true
  echo "the short delay did not fail as expected"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
