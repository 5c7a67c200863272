#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : build and run the front-end unit benches
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/front/unit}
rtl=$root/rtl
benches=${*:-tap_tb tap_one_lane_tb config_tb front_tb}
status=0

for bench in $benches; do
  top=$bench
  options=
  case $bench in
    tap_tb)
      sources="$rtl/cgh_tables_pkg.sv $rtl/cgh_tap.sv $rtl/cgh_phase_randomizer.sv"
      ;;
    tap_one_lane_tb)
      top=tap_tb
      options=-GLANES=1
      sources="$rtl/cgh_tables_pkg.sv $rtl/cgh_tap.sv $rtl/cgh_phase_randomizer.sv"
      ;;
    front_tb)
      sources="$rtl/cgh_tables_pkg.sv $(ls $rtl/*.sv | grep -v cgh_tables_pkg) $rtl/macros/*.sv $root/tests/cells/*.sv"
      ;;
    config_tb)
      sources="$rtl/cgh_sync_bit.sv $rtl/cgh_reset_sync.sv $rtl/cgh_registers.sv $rtl/cgh_config_sync.sv"
      ;;
    *)
      echo "unknown bench $bench"
      exit 2
      ;;
  esac
  mkdir -p "$build/$bench"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $options \
    --top-module "$top" --Mdir "$build/$bench" -o "$bench" \
    $sources "$root/tests/unit/front/$top.sv" > "$build/$bench/build.log" 2>&1 \
    || { cat "$build/$bench/build.log"; exit 1; }
  if [ "$bench" = front_tb ]; then
    python3 "$root/tests/unit/front/front_expect.py" > "$build/$bench/front_expect.hex"
    options=+expect=$build/$bench/front_expect.hex
  else
    options=
  fi
  (cd "$build/$bench" && "./$bench" $options) | tee "$build/$bench/run.log"
  grep -q " 1 passed, 0 failed" "$build/$bench/run.log" || status=1
done

exit $status
