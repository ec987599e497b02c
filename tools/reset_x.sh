#!/bin/bash
# Reset from unknown state check of a netlist
set -euo pipefail

fault=no
if [ "${1:-}" = --fault ]; then
  fault=yes
  shift
fi
[ $# -ge 1 ] || { echo "usage: reset_x.sh [--fault] NETLIST [WORK]"; exit 2; }
netlist=$1
project=$(cd "$(dirname "$0")/.." && pwd -P)
work=${2:-$project/build/gatechecks/reset_x}
[ "$fault" = no ] || work=${2:-$project/build/gatechecks/reset_x_fault}
mkdir -p "$work"

# Leave the unload flag without reset, in a copy of the netlist. It holds its
# own value, so it stays unknown and coef_out_valid with it.
if [ "$fault" = yes ]; then
  python3 "$project/scripts/netlist_fault.py" hold-reset "$netlist" "$work/held.v" u_coefficient_out.unloading
  netlist=$work/held.v
fi

# Reset for 32 cycles, 16 of the AXI clock, and watch 400 cycles after release
status=0
"$project/tools/gate_sim.sh" reset_x_tb "$netlist" "$work" +hold=32 +cycles=400 || status=$?
log=$work/simulation.log

# Expect the simulation to find coef_out_valid unknown and nothing else
if [ "$fault" = yes ]; then
  if [ $status -ne 0 ] && grep -q '^coef_out_valid: FAIL, unknown' "$log" && [ "$(grep -c '^[a-z_]*: .*PASS$' "$log")" -eq 7 ]; then
    echo "reset x fault: PASS, the flop without reset was caught"
    exit 0
  fi
  echo "reset x fault: FAIL, the flop without reset was not caught alone"
  exit 1
fi

# Pass only on the testbench's own verdict, so that a run cut short fails
if [ $status -ne 0 ] || ! grep -q '^reset x: PASS$' "$log"; then
  echo "reset x: FAIL"
  exit 1
fi
