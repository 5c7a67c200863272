#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : builds and runs the FFT testbench with both macro models
# ----------------------------------------------------------------------------
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${FFT_BUILD:-$root/build/fft/unit}"
rtl="$root/rtl"
mkdir -p "$work"

python3 "$root/scripts/gen_tables.py" "$work/cgh_tables_pkg.sv"
if ! cmp -s "$work/cgh_tables_pkg.sv" "$rtl/cgh_tables_pkg.sv"; then
  echo "rtl/cgh_tables_pkg.sv differs from scripts/gen_tables.py output"
  echo "BENCH FAIL"
  exit 1
fi
python3 "$here/gen_vectors.py" "$work/vectors" --seed "${FFT_SEED:-1}"

sources=(
  "$rtl/cgh_tables_pkg.sv"
  "$rtl/cgh_fft_track.sv"
  "$rtl/cgh_fft_butterfly.sv"
  "$rtl/cgh_fft_twiddle.sv"
  "$rtl/cgh_fft_delay_512.sv"
  "$rtl/cgh_fft_delay_256.sv"
  "$rtl/cgh_sample_delay.sv"
  "$rtl/cgh_sample_delay_ram.sv"
  "$rtl/cgh_clock_gate.sv"
  "$root/tests/cells/ICGx8DC_ASAP7_75t_L.sv"
  "$rtl/cgh_regfile_128x64.sv"
  "$rtl/cgh_regfile_64x64.sv"
  "$rtl/cgh_fft.sv"
  "$here/tb_cgh_fft.sv"
)

# The second run replaces the macro models with ones whose read data is
# random while ren_in is low.
status=0
for variant in hold scramble; do
  if [ "$variant" = hold ]; then
    macros=("$rtl/macros/fakeregfile_128x64.sv" "$rtl/macros/fakeregfile_64x64.sv")
  else
    macros=("$here/scramble/fakeregfile_128x64.sv" "$here/scramble/fakeregfile_64x64.sv")
  fi
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_cgh_fft --Mdir "$work/obj_$variant" \
    "${sources[@]}" "${macros[@]}" > "$work/build_$variant.log" 2>&1 \
    || { tail -20 "$work/build_$variant.log"; exit 1; }
  echo "== $variant"
  "$work/obj_$variant/Vtb_cgh_fft" +vectors="$work/vectors" +verilator+seed+"${FFT_SEED:-1}" \
    | grep -v '^- ' | tee "$work/run_$variant.log"
  if [ "$(tail -1 "$work/run_$variant.log")" != "BENCH PASS" ]; then
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
