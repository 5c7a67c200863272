#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# pair_run.sh : build the pair testbench and run its tests
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

jobs=1
extra=""
rebuild=1
wrong_color=0
late_ready=0
out=build/pair_tb
while getopts "j:x:ncdo:" option; do
  case $option in
    j) jobs=$OPTARG ;;
    x) extra=$OPTARG ;;
    n) rebuild=0 ;;
    c) wrong_color=1 ;;
    d) late_ready=1 ;;
    o) out=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

runs=()
while IFS= read -r line; do runs+=("$line"); done < <(python3 -c '
import json
print("\n".join(json.load(open("designs/cgh_pair.json"))["bench"]["plusargs"]))')

# Copy 1 expects the COLOR 1 hologram of its own SEED, ROW_SHIFT and image,
# and the run must fail on its first word
if [ $wrong_color = 1 ]; then
  runs=("+test=pair +seed=1 +expect1=tests/cases/seed_race.0.hex")
fi

# Copy 1's ctw_ready is also held low beyond its limit, so copy 1 drops
# words where the run expects none
if [ $late_ready = 1 ]; then
  runs=("+test=pair_errors +seed=4 +inject=drop")
fi

if [ $# -gt 0 ]; then
  runs=("$@")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
design_files=$(python3 -c '
import json
design = json.load(open("designs/cgh_pair.json"))
print(" ".join(design["files"] + [macro["model"] for macro in design["macros"]]))')
bench_files=$(python3 -c '
import json
print(" ".join(json.load(open("designs/cgh_pair.json"))["bench"]["files"]))')
# RTL_FILES replaces the design files, for example by a broken copy. The
# kit's clock gate comes from its behavioral model, as in the unit benches.
rtl_files="${RTL_FILES:-$design_files} tests/cells/ICGx8DC_ASAP7_75t_L.sv"
build=$out/obj
logs=$out/logs
mkdir -p "$build" "$logs"

if [ $rebuild = 1 ] || [ ! -x "$build/Vcgh_pair_tb" ]; then
  echo "building into $build"
  start=$(date +%s)
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module cgh_pair_tb --Mdir "$build" $rtl_files $bench_files > "$logs/build.log" 2>&1 || {
    grep -E "%Error" "$logs/build.log" | head -20
    exit 1
  }
  echo "built in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only when its last line is BENCH PASS and nothing failed
run_one() {
  local plusargs=$1
  local name log begin end last verdict
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[\/]/_/g')
  log=$logs/$name.log
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/Vcgh_pair_tb" $plusargs $extra +period_ns=0.6896 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  verdict=pass
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    verdict=fail
  fi
  printf '%-4s %-40s %8.1f s  %-14s %s\n' "$verdict" "$name" "$(echo "$end - $begin" | bc)" \
    "$(grep -o '^cycles [0-9]*' "$log" | tail -n 1)" "$last"
}

export -f run_one
export build logs extra
total_begin=$(date +%s)
results=$(printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {})
echo "$results"
echo "all runs in $(( $(date +%s) - total_begin )) s"

if [ $wrong_color = 1 ]; then
  log=$logs/test=pair,seed=1,expect1=tests_cases_seed_race.0.hex.log
  if grep -q '^fail' <<< "$results" &&
     grep -q 'BENCH FAIL.*hologram copy 1 tests/cases/seed_race.0.hex word [0-9]* ' "$log"; then
    echo "wrong COLOR for copy 1 fails at a hologram word, as it must"
    exit 0
  fi
  echo "wrong COLOR for copy 1 was not caught"
  exit 1
fi
if [ $late_ready = 1 ]; then
  log=$logs/test=pair_errors,seed=4,inject=drop.log
  if grep -q '^fail' <<< "$results" &&
     grep -q 'BENCH FAIL.*copy 1 wrote [0-9]* field words with ctw_ready at its limit' "$log"; then
    echo "drops at copy 1 fail the run, as they must"
    exit 0
  fi
  echo "drops at copy 1 were not caught"
  exit 1
fi
! grep -q '^fail' <<< "$results"
