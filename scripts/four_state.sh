#!/usr/bin/env bash
# Four-state reset check of the RTL top in the simulator.
# Usage: FOUR_STATE_SIM='...' scripts/four_state.sh [--rtl DIR] [--work DIR]
# FOUR_STATE_SIM is the simulator command from tools/tools.mk, which takes the file list last.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
work=$root/build/four_state
timeout_s=600

fail() {
  echo "four-state: FAIL $*" >&2
  exit 1
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd) || fail "no folder $2"; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done

[[ -n ${FOUR_STATE_SIM:-} ]] || fail "FOUR_STATE_SIM is not set (make four-state sets it)"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
harness=$root/tests/four_state/four_state_tb.sv
[[ -f $harness ]] || fail "missing $harness"
[[ -f $root/design.json ]] || fail "missing $root/design.json"

# FILE LIST
core_period=$(python3 "$root/scripts/core_period.py" "$root/design.json") || fail "no core period in $root/design.json"
# RTL files keep their names below the RTL folder. The SRAMs run on the kit's functional models,
# and the instantiated clock gate cells on the kit's cell models.
mkdir -p "$work"
list=$work/files.f
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo "+define+FUNCTIONAL"
  echo "+define+CORE_PERIOD_NS=$core_period"
  echo "$cell_models/sg13g2_udp.v"
  echo "-v"
  echo "$cell_models/sg13g2_stdcell.v"
  echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["macros"]))' \
    "$root/design.json" | sed "s|^|$sram_models/|; s|\$|.v|"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json" | sed "s|^rtl/|$rtl/|"
  echo "$harness"
} > "$list"
while read -r line; do
  [[ $line == +* || $line == -* ]] && continue
  [[ -f $line ]] || fail "missing $line"
done < "$list"

# RUN
log=$work/run.log
start=$(date +%s)
status=0
# shellcheck disable=SC2086
timeout "$timeout_s" $FOUR_STATE_SIM "$list" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^FOUR_STATE' "$log" | head -25 || true
[[ $status -ne 124 ]] || fail "time-out after $timeout_s s, see $log"
[[ $status -eq 0 ]] || fail "simulator exit $status after $seconds s, see $log"
grep -q '^FOUR_STATE reset released' "$log" || fail "reset never released, see $log"
if grep -qE '^FOUR_STATE (FAIL|X )' "$log"; then
  fail "unknown outputs, see $log"
fi
grep -qE '^FOUR_STATE PASS [0-9]+ samples$' "$log" || fail "no result line in $log"
echo "four-state: PASS in $seconds s ($rtl)"
