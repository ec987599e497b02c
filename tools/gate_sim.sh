#!/bin/bash
# Gate-level simulation run
set -euo pipefail

top=$1
netlist=$2
work=$3
shift 3

project=$(cd "$(dirname "$0")/.." && pwd -P)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
seed=${SEED:-1}

# Refuse to run without every input, so that a missing file never passes
[ -f "$netlist" ] || { echo "$top: FAIL, $netlist not found"; exit 1; }
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
netlist=$(cd "$(dirname "$netlist")" && pwd -P)/$(basename "$netlist")
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in "$project/tests/$top.sv" "$netlist" $models; do
  [ -f "$file" ] || { echo "$top: FAIL, $file not found"; exit 1; }
done

# List the testbench, the netlist and the kit's cell and SRAM models
printf '%s\n' "$project/tests/$top.sv" "$netlist" $models > "$work/files.f"
options=(-f "$work/files.f" --top "$top" -nospecify -DFUNCTIONAL)

# Elaborate alone first, to time it apart from the run
echo "$top: elaborating $netlist"
start=$(date +%s.%N)
if ! poppy sim --lint-only "${options[@]}" > "$work/elaborate.log" 2>&1; then
  tail -20 "$work/elaborate.log"
  echo "$top: FAIL, the netlist does not elaborate"
  exit 1
fi
elaborated=$(date +%s.%N)

# Simulate in four states from an unknown start
status=0
poppy sim "${options[@]}" --seed "$seed" "$@" 2>&1 | tee "$work/simulation.log" || status=$?
finished=$(date +%s.%N)
awk -v top="$top" -v seed="$seed" -v a="$start" -v b="$elaborated" -v c="$finished" \
  'BEGIN { printf "%s: elaboration %.1f s, elaboration and run %.1f s, seed %s\n", top, b - a, c - b, seed }'
exit $status
