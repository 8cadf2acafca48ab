#!/usr/bin/env bash
# Unit benches for the clock-gated registers of the FP32 pipelines, the stream FIFOs and the SRAM wrappers.
# Usage: tests/unit/run_gates.sh [--rtl DIR] [--out DIR] [--seed N] [--only fp32|fifo|sram]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
out=$root/build/unit_gates/run
seed=1
only=
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl)  rtl=$(cd "$2" && pwd); shift 2 ;;
    --out)  out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
gate_model=$root/tests/scan/clock_gate_cell.sv
bench_dir=$root/tests/unit

for file in "$rtl/fp32_fma.sv" "$rtl/fp32_recip.sv" "$rtl/stream_tx.sv" "$rtl/stream_rx.sv" "$rtl/sram_512x64.sv" \
            "$rtl/sram_256x32.sv" "$rtl/clock_gate.sv" "$rtl/reset_sync.sv" "$rtl/sync_cell.sv" "$gate_model" \
            "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$bench_dir/make_fp32_vectors.py" \
            "$bench_dir/tb_fp32_pipe.sv" "$bench_dir/tb_fifo.sv" "$bench_dir/tb_sram_wrapper.sv"; do
  if [[ ! -f $file ]]; then
    echo "FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$out"

failures=0
summary=()

# Name of the test enable input of a module, empty when it has none
test_port() {
  sed -n "/^module $1\b/,/^);/p" "$rtl/$1.sv" \
    | grep -oE '^\s*input\s+(wire\s+|logic\s+)?(scan_en|test_enable|test_en|scan_enable)\b' \
    | awk '{print $NF}' | head -1 || true
}

# BUILD AND RUN
# The core period comes from design.json; the benches that run core_clk take it as CORE_PERIOD_NS
core_period=$(python3 "$root/scripts/core_period.py" "$root/design.json")
build() {
  local name=$1 top=$2
  shift 2
  if ! verilator --binary --timing --assert -j 3 --timescale 1ns/1ps --x-initial unique --x-assign unique \
       -Wno-fatal -Werror-PINMISSING -DFUNCTIONAL -DCORE_PERIOD_NS="$core_period" --top-module "$top" --Mdir "$out/obj_$name" -o "$name" \
       "$@" > "$out/$name.build.log" 2>&1; then
    grep -E "%Error" "$out/$name.build.log" | head -10 || true
    echo "FAIL $name: build failed, see $out/$name.build.log"
    failures=$((failures + 1))
    summary+=("FAIL  $name (build)")
    return 1
  fi
}

run() {
  local name=$1 binary=$2 label=$3
  shift 3
  local log=$out/$name.log
  local status=0
  timeout 120 "$out/obj_$binary/$binary" +verilator+rand+reset+2 "$@" > "$log" 2>&1 || status=$?
  if [[ $status -ne 0 ]] || ! grep -q "^BENCH PASS" "$log"; then
    grep -E "FAIL|Error|fatal" "$log" | head -12 || true
    echo "FAIL $name ($label): exit $status, see $log"
    failures=$((failures + 1))
    summary+=("FAIL  $name: $label")
    return
  fi
  grep -vE "^(- |BENCH PASS)" "$log" | sed "s/^/  /" || true
  summary+=("pass  $name: $label")
}

note() {
  echo "NOTE $1"
  summary+=("note  $1")
}

# FP32 PIPELINES
if [[ -z $only || $only == fp32 ]]; then
  echo "== fp32_fma and fp32_recip"
  python3 "$bench_dir/make_fp32_vectors.py" --out "$out/vectors" --seed "$seed" --fma-count 100000 \
    --recip-count 60000
  fma_port=$(test_port fp32_fma)
  recip_port=$(test_port fp32_recip)
  defines=()
  [[ -n $fma_port ]] && defines+=("-DFMA_TEST_PORT=$fma_port")
  [[ -n $recip_port ]] && defines+=("-DRECIP_TEST_PORT=$recip_port")
  vectors=("+fma=$out/vectors/fma.hex" "+recip=$out/vectors/recip.hex")
  if build fp32_pipe tb_fp32_pipe "${defines[@]}" "$rtl/clock_gate.sv" "$gate_model" "$rtl/fp32_fma.sv" \
       "$rtl/fp32_recip.sv" "$bench_dir/tb_fp32_pipe.sv"; then
    run fp32_pipe_a fp32_pipe "random issue, resets every ~6000 cycles" "${vectors[@]}" "+verilator+seed+$seed"
    run fp32_pipe_b fp32_pipe "random issue, resets every ~800 cycles" "${vectors[@]}" \
      "+verilator+seed+$((seed + 1))" +reset_every=800
    if [[ -n $fma_port && -n $recip_port ]]; then
      run fp32_pipe_scan fp32_pipe "$fma_port high throughout: same results, outputs load every cycle" \
        "${vectors[@]}" "+verilator+seed+$((seed + 2))" +scan +open
      run fp32_pipe_hold fp32_pipe "$fma_port low: outputs hold without out_valid" "${vectors[@]}" \
        "+verilator+seed+$((seed + 3))" +hold
    elif [[ -z $fma_port && -z $recip_port ]]; then
      note "fp32_fma and fp32_recip have no test enable port: shift-mode run not applicable"
      run fp32_pipe_open fp32_pipe "no gates: outputs load every cycle" "${vectors[@]}" \
        "+verilator+seed+$((seed + 2))" +open
    else
      echo "FAIL only one of fp32_fma ($fma_port) and fp32_recip ($recip_port) has a test enable port"
      failures=$((failures + 1))
      summary+=("FAIL  fp32 test enable ports differ")
    fi
  fi
fi

# STREAM FIFOS
if [[ -z $only || $only == fifo ]]; then
  echo "== stream_tx and stream_rx"
  tx_port=$(test_port stream_tx)
  rx_port=$(test_port stream_rx)
  defines=()
  [[ -n $tx_port ]] && defines+=("-DTX_TEST_PORT=$tx_port")
  [[ -n $rx_port ]] && defines+=("-DRX_TEST_PORT=$rx_port")
  [[ -z $tx_port ]] && note "stream_tx has no test enable port: shift-mode check not applicable"
  [[ -z $rx_port ]] && note "stream_rx has no test enable port: shift-mode check not applicable"
  if build fifo tb_fifo "${defines[@]}" "$rtl/clock_gate.sv" "$gate_model" "$rtl/reset_sync.sv" \
       "$rtl/sync_cell.sv" "$rtl/stream_tx.sv" "$rtl/stream_rx.sv" "$bench_dir/tb_fifo.sv"; then
    run fifo_a fifo "core $core_period ns, fabric 10 ns, random traffic and resets" "+verilator+seed+$seed"
    run fifo_b fifo "second seed" "+verilator+seed+$((seed + 1))"
  fi
fi

# SRAM WRAPPERS
if [[ -z $only || $only == sram ]]; then
  echo "== sram_512x64 and sram_256x32"
  wide_port=$(test_port sram_512x64)
  narrow_port=$(test_port sram_256x32)
  defines=()
  if [[ $wide_port != "$narrow_port" ]]; then
    echo "FAIL the SRAM wrappers differ in their test enable port ($wide_port, $narrow_port)"
    failures=$((failures + 1))
    summary+=("FAIL  SRAM wrapper test enable ports differ")
  else
    [[ -n $wide_port ]] && defines+=("-DSRAM_TEST_PORT=$wide_port")
    if build sram tb_sram_wrapper "${defines[@]}" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
         "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
         "$rtl/clock_gate.sv" "$gate_model" "$rtl/sram_512x64.sv" "$rtl/sram_256x32.sv" \
         "$bench_dir/tb_sram_wrapper.sv"; then
      run sram sram "random traffic with the kit's models, shift-mode cycles" "+verilator+seed+$seed"
    fi
  fi
fi

echo "== summary ($rtl)"
printf '%s\n' "${summary[@]}"
if [[ $failures -ne 0 ]]; then
  echo "Gate benches: $failures failed"
  exit 1
fi
echo "Gate benches: all passed"
