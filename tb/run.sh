#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : build the top-level testbench once and run every test
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

jobs=1
extra=""
rebuild=1
while getopts "j:x:n" option; do
  case $option in
    j) jobs=$OPTARG ;;
    x) extra=$OPTARG ;;
    n) rebuild=0 ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

runs=(
  "+test=workload +seed=1"
  "+test=resets +seed=2"
  "+test=reset_sweep +seed=3"
  "+test=reset_sweep +seed=4"
  "+test=ctw_guard +seed=5"
  "+test=malformed +seed=6"
  "+test=seed_race +seed=7"
  "+test=slow_core +seed=8 +core_ns=20.0"
  "+test=reset_stream +seed=9"
  "+test=pass_phase +seed=10"
  "+test=page_guard +seed=11"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
design_files=$(python3 -c '
import json
design = json.load(open("designs/cgh.json"))
print(" ".join(design["files"] + [macro["model"] for macro in design["macros"]]))')
# RTL_FILES replaces the design files, for example by a stub. The kit's
# clock gate comes from its behavioral model, as in the unit benches.
rtl_files="${RTL_FILES:-$design_files} tests/cells/ICGx8DC_ASAP7_75t_L.sv"
tb_files="tb/cgh_tb_pkg.sv tb/cgh_tb_stream.sv tb/cgh_tb_feedthrough.sv tb/cgh_tb_memory.sv
          tb/cgh_tb_cfg.sv tb/cgh_tb_holo.sv tb/cgh_tb.sv"
build=build/tb/obj
mkdir -p "$build" build/tb/logs

if [ $rebuild = 1 ] || [ ! -x "$build/Vcgh_tb" ]; then
  echo "building into $build"
  start=$(date +%s)
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module cgh_tb --Mdir "$build" $rtl_files $tb_files > build/tb/logs/build.log 2>&1 || {
    grep -E "%Error" build/tb/logs/build.log | head -20
    exit 1
  }
  echo "built in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run_one() {
  local plusargs=$1
  local name log begin end last
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=build/tb/logs/$name.log
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/Vcgh_tb" $plusargs $extra +period_ns=0.6896 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    last="$last (failures in log)"
  fi
  printf '%-32s %8.1f s  %-12s %s\n' "$name" "$(echo "$end - $begin" | bc)" \
    "$(grep -o '^cycles [0-9]*' "$log" | tail -n 1)" "$last"
}

export -f run_one
export build extra
total_begin=$(date +%s)
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {}
echo "all runs in $(( $(date +%s) - total_begin )) s"
