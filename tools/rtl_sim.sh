#!/bin/bash
# RTL simulation run in four states
set -euo pipefail

[ $# -ge 3 ] || { echo "usage: rtl_sim.sh TOP FILE_LIST WORK [PLUSARGS..]"; exit 2; }
top=$1
files=$2
work=$3
shift 3
seed=${SEED:-1}

[ -f "$files" ] || { echo "$top: FAIL, $files not found"; exit 1; }
mkdir -p "$work"

# Take the kit's SRAM models in their functional form, with the testbench's time unit
echo "$top: simulating in four states, seed $seed"
status=0
poppy sim -f "$files" --top "$top" --seed "$seed" --threads 4 --timescale 1ns/1ps -DFUNCTIONAL "$@" 2>&1 \
  | tee "$work/simulation.log" || status=$?
exit $status
