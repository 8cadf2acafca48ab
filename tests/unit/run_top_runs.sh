#!/usr/bin/env bash
# Runs of the top-level testbench that the bench list of design.json cannot hold, since sign-off takes twelve.
# Usage: tests/unit/run_top_runs.sh [--rtl DIR] [--out DIR] [--only TEST]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
out=$root/build/unit_top_runs
only=
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl)  rtl=$(cd "$2" && pwd); shift 2 ;;
    --out)  out=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
out=$(mkdir -p "$out" && cd "$out" && pwd)

runs=(
  "+test=fabric_reset_config"
  "+test=output_fifo"
  "+test=config_length"
)

# FILE LIST
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' \
  "$root/design.json")
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$root/design.json")
files=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
  files+=("$sram_models/$macro.v")
done
files+=("$root/tests/scan/clock_gate_cell.sv")
for file in "${design_files[@]}"; do
  files+=("$rtl/${file#rtl/}")
done
for file in "${bench_files[@]}"; do
  files+=("$root/$file")
done
for file in "${files[@]}"; do
  if [[ ! -f $file ]]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# BUILD
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module whakatane_ldl_tb \
     --Mdir "$out/obj" -o bench "${files[@]}" > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -10 || true
  echo "FAIL build, see $out/build.log"
  exit 1
fi

# RUNS
# Each run starts in the project's root, where the bench finds tests/cases, with the core period last
core_period=$(python3 "$root/scripts/core_period.py" "$root/design.json")
cd "$root"
failures=0
for run in "${runs[@]}"; do
  [[ -n $only && $run != "+test=$only" ]] && continue
  name=${run#+test=}
  log=$out/$name.log
  status=0
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/bench" $run +period_ns="$core_period" > "$log" 2>&1 || status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict=$(grep -v '^- ' "$log" | tail -1)
  if [[ $status -eq 0 && $verdict == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    printf 'PASS  %-28s %6d ms\n' "$run" "$milliseconds"
  else
    printf 'FAIL  %-28s %6d ms  exit %d, see %s\n' "$run" "$milliseconds" "$status" "$log"
    grep -E "^(ERROR|END)" "$log" | head -8 | sed "s/^/      /" || true
    failures=$((failures + 1))
  fi
done

echo "== summary ($rtl)"
if [[ $failures -ne 0 ]]; then
  echo "Top-level runs: $failures failed"
  exit 1
fi
echo "Top-level runs: all passed"
