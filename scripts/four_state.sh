#!/bin/bash
# ============================================================================
# four_state.sh : Icarus power-up run for unknown control outputs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

design_json=${DESIGN_JSON:-design.json}
work=${BUILD:-build/edf}/four_state
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# The SRAM model needs FUNCTIONAL for its behavioural core.
mapfile -t rtl < <(jq -r '.files[]' "$design_json")
iverilog -g2012 -DFUNCTIONAL -s edf_four_state_tb -o "$work/four_state.vvp" \
  tb/edf_four_state_tb.v "${rtl[@]}" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
grep -qx "FOUR STATE PASS" "$work/four_state.log"
