#!/bin/bash
# ============================================================================
# crossing.sh : four-state reset sweep of edf_control's crossings
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

design_json=${DESIGN_JSON:-design.json}
work=${BUILD:-build/edf}/crossing
seeds=${SEEDS:-1 2 3 4}
mkdir -p "$work"

mapfile -t rtl < <(jq -r '.files[]' "$design_json")
control=$(grep -l '^module edf_control\b' "${rtl[@]}")

# Model and asynchronously reset registers with their clocks
# The model is edf_control after proc, whose if statements have become
# multiplexers. An unknown select then gives an unknown result, where the
# if statements of the RTL would take their else branch. Reset
# synchronisers are left out of the list, because their outputs drive only
# reset pins, which are meant to assert between edges.
yosys -q -l "$work/yosys.log" -p "
  read_verilog -sv $control
  hierarchy -libdir $(dirname "$control") -top edf_control
  proc
  write_verilog -noattr $work/control_model.v
  flatten
  write_rtlil $work/control.il
  tee -q -o $work/clocks.txt select -list t:\$adff t:\$adffe %u %x:+[CLK] t:* %d
  tee -q -o $work/resolve.txt select -list a:src=*edf_sync2.v* t:\$adff t:\$adffe %u %i %x:+[Q] t:* %d
  tee -q -o $work/excluded.txt select -list a:src=*reset_sync* t:\$adff t:\$adffe %u %i %x:+[Q] t:* %d"

commands="read_rtlil $work/control.il"
index=0
while read -r clock; do
  commands+="; tee -q -o $work/domain_$index.txt select -list w:${clock#*/} %x:+[CLK] t:\$adff t:\$adffe %u %i %x:+[Q] t:* %d"
  index=$((index + 1))
done < "$work/clocks.txt"
yosys -q -p "$commands"

# One watch per register
: > "$work/crossing_registers.vh"
index=0
number=0
while read -r clock; do
  while read -r register; do
    grep -qxF "$register" "$work/excluded.txt" && continue
    resolve=0
    if grep -qxF "$register" "$work/resolve.txt" && [[ $register == *.stage1 ]]; then
      resolve=1
    fi
    echo "\`WATCH_REGISTER(register_$number, dut.${register#*/}, dut.${clock#*/}, $resolve)" >> "$work/crossing_registers.vh"
    number=$((number + 1))
  done < "$work/domain_$index.txt"
  index=$((index + 1))
done < "$work/clocks.txt"
echo "$number registers watched"

iverilog -g2012 -I "$work" -s edf_crossing_tb -o "$work/crossing.vvp" tb/edf_crossing_tb.v "$work/control_model.v"

# Each sweep with every seed
status=0
for sweep in rst_n prst_n; do
  for seed in $seeds; do
    log=$work/${sweep}_$seed.log
    vvp -n "$work/crossing.vvp" +sweep="$sweep" +seed="$seed" > "$log" 2>&1 || true
    verdict=$(grep "^CROSSING " "$log" | tail -1)
    echo "$sweep seed $seed: ${verdict:-no verdict}"
    [ "$verdict" = "CROSSING PASS" ] || status=1
  done
done
if [ $status -eq 0 ]; then
  echo "CROSSING PASS"
else
  echo "CROSSING FAIL"
fi
exit $status
