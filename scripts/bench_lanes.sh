#!/usr/bin/env bash
# Usage: scripts/bench_lanes.sh LANES   (run from anywhere; LANES 4..9, normally 8 or 9 beside the default of 4)
set -euo pipefail

lanes=${1:?usage: scripts/bench_lanes.sh LANES}
case "$lanes" in
  4|5|6|7|8|9) ;;
  *) echo "LANES must be 4..9, got $lanes" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/lanes_$lanes
rm -rf "$work"
mkdir -p "$work/rtl" "$work/log"

# Cases for this lane count
python3 model/make_cases.py --lanes "$lanes" --out "$work/cases"

# RTL copy with the top's LANES default changed
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
core_period=$(python3 scripts/core_period.py design.json)
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
copied=()
for file in "${files[@]}"; do
  cp "$file" "$work/rtl/"
  copied+=("$work/rtl/$(basename "$file")")
done
top_file=$work/rtl/$top.sv
sed -i -E "s/^(\s*parameter\s+int\s+LANES\s*=\s*)[0-9]+/\1$lanes/" "$top_file"
if ! grep -Eq "^\s*parameter\s+int\s+LANES\s*=\s*$lanes\b" "$top_file"; then
  echo "could not set LANES = $lanes in $top_file" >&2
  exit 1
fi

# Build, with the kit's functional SRAM models
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))')
models=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
  models+=("$sram_models/$macro.v")
done
# The kit's clock-gate model needs its specify block to drive the clock, which Verilator drops.
cat > "$work/sg13g2_slgcp_1.sv" <<'MODEL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL
models+=("$work/sg13g2_slgcp_1.sv")

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module whakatane_ldl_tb -Mdir "$work/obj" -o bench \
  "${models[@]}" "${copied[@]}" "${bench_files[@]}" > "$work/log/build.log" 2>&1 || {
    tail -20 "$work/log/build.log" >&2
    echo "build failed at LANES = $lanes" >&2
    exit 1
  }

# Runs
failed=0
number=0
for run in "${runs[@]}"; do
  number=$((number + 1))
  log=$work/log/run_$number.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$work/obj/bench" $run +cases="$work/cases" +period_ns="$core_period" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict=$(grep -v '^- ' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf 'PASS  %-34s %6d ms  %s\n' "$run" "$milliseconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf 'FAIL  %-34s %6d ms  %s\n' "$run" "$milliseconds" "$(grep -m1 '^ERROR' "$log" || echo "$verdict")"
    failed=$((failed + 1))
  fi
done

echo "LANES = $lanes: $((number - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
