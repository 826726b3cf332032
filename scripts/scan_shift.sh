#!/bin/bash
# ============================================================================
# scan_shift.sh : scan chain trace and shift simulation of a netlist
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  cat <<EOF
usage: scripts/scan_shift.sh [NETLIST]

Traces the eight scan chains of a gate-level netlist of edf (default
build/edf/final.v) and shifts a PRBS23 sequence through each of them in
Icarus, with cells built from the typical Liberty and the SRAMs as black
boxes. Exits with 1 on a broken, merged or wrongly clocked chain, a flop on
no chain, a chain ending on a synchroniser's first stage, or any scan_out
bit that is late, early, wrong or unknown.

Seen to fail on copies of the clock-tree netlist: with one SCD moved two
flops up its chain (the trace finds 1 flop on no chain), and with one
flop's SCE tied low (the trace passes, the simulation reads an unknown
scan_out[1] from the chain's length on).
EOF
}

if [[ ${1:-} == -h || ${1:-} == --help || $# -gt 1 ]]; then
  usage
  exit 2
fi

netlist=$(realpath -m "${1:-$root/build/edf/final.v}")
if [[ ! -f $netlist ]]; then
  echo "scan_shift: no netlist $netlist"
  exit 1
fi

cd "$root"
work=${BUILD:-build/edf}/scan_shift
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
PROJECT_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} NETLIST=$netlist \
  CHAIN_TABLE=$work/chains.hex RTL_FILES="$(jq -r '.files[]' "${DESIGN_JSON:-design.json}")" \
  openroad -no_init -no_splash -threads 4 -exit scripts/scan_chains.tcl \
  > "$work/chains.log" 2>&1 || { grep -v '^\[INFO' "$work/chains.log"; exit 1; }
grep -v '^\[INFO' "$work/chains.log"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Yosys leaves the clock gates out of the Liberty import, so their model
# comes from tb/. The Liberty flops update through nonblocking assignments,
# which keeps Icarus from losing bits behind the zero-delay clock tree.
# opt_clean drops the unused inverted state of the single-output flops,
# which makes the simulation about three times faster.
stdcell_lib=$pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; opt_clean;
             read_liberty -lib $sram_lib;
             write_verilog -noattr $work/cells.v;
             write_verilog -noattr -blackboxes $work/macros.v"

# ----------------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------------
# Only cells that reach a scan_out or a flop pin other than D are simulated.
# With SCE high, D cannot change a flop. Left open, it would read as unknown
# and show any flop whose SCE is not high.
yosys -q -p "read_liberty -lib $stdcell_lib; read_liberty -lib $sram_lib;
             read_verilog $netlist; hierarchy -top edf;
             select -set shift o:scan_out t:sg13g2_sdf* %u %ci*:-[D];
             delete c:* @shift %d;
             write_verilog -noattr $work/shift.v"

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
iverilog -g2005 -s edf_scan_shift_tb -o "$work/scan_shift.vvp" \
  tb/edf_scan_shift_tb.v tb/sg13g2_slgcp_1.v "$work/cells.v" "$work/macros.v" "$work/shift.v"
vvp -n "$work/scan_shift.vvp" "+chains=$work/chains.hex" | tee "$work/scan_shift.log"
grep -qx "SCAN SHIFT PASS" "$work/scan_shift.log"
