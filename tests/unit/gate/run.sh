#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : builds and runs the register file clock gate testbench
# ----------------------------------------------------------------------------
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${GATE_BUILD:-$root/build/gate_unit}"
seed="${GATE_SEED:-1}"
rtl="$root/rtl"
mkdir -p "$work"

sources=(
  "$rtl/macros/fakeregfile_64x64.sv"
  "$rtl/macros/fakeregfile_128x64.sv"
  "$rtl/cgh_clock_gate.sv"
  "$rtl/cgh_regfile_64x64.sv"
  "$rtl/cgh_regfile_128x64.sv"
  "$here/regfile_check.sv"
  "$here/tb_cgh_regfile_gate.sv"
)

# ----------------------------------------------------------------------------
# Build and run one variant
# ----------------------------------------------------------------------------
bench() {
  local name=$1 cell=$2
  rm -f "$work/run_$name.log"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_cgh_regfile_gate --Mdir "$work/obj_$name" \
    "${sources[@]}" "$cell" > "$work/build_$name.log" 2>&1 \
    || { tail -20 "$work/build_$name.log"; return 1; }
  "$work/obj_$name/Vtb_cgh_regfile_gate" +seed="$seed" +verilator+seed+"$seed" \
    > "$work/run_$name.log" 2>&1
}

status=0

echo "== kit cell model"
bench gated "$root/tests/cells/ICGx8DC_ASAP7_75t_L.sv" || true
grep -E '^(DEPTH|gate:|watchdog)' "$work/run_gated.log" 2>/dev/null || true
if ! grep -q '^BENCH PASS$' "$work/run_gated.log" 2>/dev/null; then
  echo "the gated build failed"
  status=1
fi

# An ungated clock must show extra edges at both macros
echo "== negative case"
if bench ungated "$here/models/ICGx8DC_ASAP7_75t_L.sv"; then
  echo "the ungated build passed"
  status=1
elif grep -q '^BENCH FAIL$' "$work/run_ungated.log" \
    && [ "$(grep -c '^DEPTH [0-9]*: FAIL.* [1-9][0-9]* edge errors$' "$work/run_ungated.log")" -eq 2 ]; then
  grep -E '^DEPTH [0-9]*: FAIL' "$work/run_ungated.log"
  echo "the ungated build fails on clock edges at both macros, as it must"
else
  cat "$work/run_ungated.log" 2>/dev/null || true
  echo "the ungated build did not fail as expected"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
