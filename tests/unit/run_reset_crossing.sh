#!/usr/bin/env bash
# Core reset against the link registers of core_clk: two copies of the block, resets one core cycle apart.
# Usage: tests/unit/run_reset_crossing.sh [--rtl DIR] [--out DIR] [--jobs N]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
out=$root/build/unit_reset_crossing
jobs=4
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl)  rtl=$(cd "$2" && pwd); shift 2 ;;
    --out)  out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
out=$(mkdir -p "$out" && cd "$out" && pwd)

sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
gate_model=$root/tests/scan/clock_gate_cell.sv
bench=$root/tests/unit/tb_reset_crossing.sv
cases=$root/tests/cases/corners/input.hex

# FILE LIST
mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' \
  "$root/design.json")
files=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
  files+=("$sram_models/$macro.v")
done
files+=("$gate_model")
for file in "${design_files[@]}"; do
  files+=("$rtl/${file#rtl/}")
done
files+=("$bench")
for file in "${files[@]}" "$cases"; do
  if [[ ! -f $file ]]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# BUILD
core_period=$(python3 "$root/scripts/core_period.py" "$root/design.json")
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
     -DCORE_PERIOD_NS="$core_period" --top-module tb_reset_crossing --Mdir "$out/obj" -o bench "${files[@]}" \
     > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -10 || true
  echo "FAIL build, see $out/build.log"
  exit 1
fi
binary=$out/obj/bench

# CALIBRATION
# Both copies run the first CONFIG and STEP of the corners case without a reset. The window runs from
# the edge that takes the CONFIG's tlast to two edges after the RESULT's last beat is read, so it holds
# both tlast pops and every reply beat that the formatter offers.
cd "$root"
status=0
timeout 120 "$binary" +input="$cases" +packets=2 > "$out/calibration.log" 2>&1 || status=$?
if [[ $status -ne 0 ]] || ! grep -q "^BENCH PASS" "$out/calibration.log"; then
  grep -E "FAIL|Error" "$out/calibration.log" | head -5 || true
  echo "FAIL calibration: exit $status, see $out/calibration.log"
  exit 1
fi
grep "^EVENT" "$out/calibration.log" | sed "s/^/  /"
read -r first last < <(awk '/^WINDOW/ {print $2, $3}' "$out/calibration.log")
if [[ -z ${first:-} || -z ${last:-} || $last -le $first ]]; then
  echo "FAIL calibration gave no window"
  exit 1
fi
echo "trials: core edges $first to $last, $((last - first + 1)) trials, each from a fresh start"

# TRIALS
mkdir -p "$out/trials"
rm -f "$out/trials/"*.log
seq "$first" "$last" | xargs -P "$jobs" -I{} sh -c \
  "timeout 120 '$binary' +input='$cases' +packets=2 +k={} > '$out/trials/{}.log' 2>&1; echo \$? > '$out/trials/{}.status'"

failures=0
missing=0
for k in $(seq "$first" "$last"); do
  log=$out/trials/$k.log
  if [[ ! -f $log ]] || [[ $(cat "$out/trials/$k.status" 2>/dev/null) != 0 ]] || ! grep -q "^TRIAL k $k " "$log"; then
    echo "FAIL trial k $k did not run to its end, see $log"
    missing=$((missing + 1))
    continue
  fi
  if grep -q "^MISMATCH" "$log"; then
    failures=$((failures + 1))
  fi
done

# REPORT
mismatches=$(cat "$out/trials/"*.log | grep -c "^MISMATCH" || true)
if [[ $mismatches -gt 0 ]]; then
  echo "mismatches by register (register: trials k):"
  cat "$out/trials/"*.log | awk '/^MISMATCH/ {print $2, $4}' | sort -k1,1 -k2,2n \
    | awk 'function flush() {if (name != "") print "  " name ": " list (end != start ? "-" end : "")}
           {if ($1 != name) {flush(); name = $1; list = $2; start = $2; end = $2}
            else if ($2 == end + 1) end = $2
            else {list = list (end != start ? "-" end : "") " " $2; start = $2; end = $2}}
           END {flush()}'
  cat "$out/trials/"*.log | grep "^MISMATCH" | sort -k4,4n > "$out/mismatches.txt"
fi
echo "== summary ($rtl)"
echo "$((last - first + 1)) trials, $failures with mismatches ($mismatches register mismatches), $missing not run"
if [[ $failures -ne 0 || $missing -ne 0 ]]; then
  echo "Reset crossing bench: FAIL"
  exit 1
fi
echo "Reset crossing bench: all trials match"
