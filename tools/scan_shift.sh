#!/bin/bash
# Scan shift check of a netlist
set -euo pipefail

fault=no
if [ "${1:-}" = --fault ]; then
  fault=yes
  shift
fi
[ $# -ge 1 ] || { echo "usage: scan_shift.sh [--fault] NETLIST [WORK]"; exit 2; }
netlist=$1
project=$(cd "$(dirname "$0")/.." && pwd -P)
work=${2:-$project/build/gatechecks/scan_shift}
[ "$fault" = no ] || work=${2:-$project/build/gatechecks/scan_shift_fault}
mkdir -p "$work"

# Cut one chain in its middle, in a copy of the netlist
cut_chain=3
if [ "$fault" = yes ]; then
  python3 "$project/scripts/netlist_fault.py" cut-scan "$netlist" "$work/cut.v" $cut_chain
  netlist=$work/cut.v
fi

# Count the flops of every chain in the netlist
echo "scan shift: tracing the chains of $netlist"
traced=yes
lengths=$(python3 "$project/scripts/scan_chains.py" "$netlist" --lengths) || traced=no
plusargs=()
longest=0
chain=0
for length in $lengths; do
  [ "$length" -eq 0 ] || plusargs+=("+length$chain=$length")
  [ "$length" -le "$longest" ] || longest=$length
  chain=$((chain + 1))
done

# Shift 200 cycles past the longest chain, or 2,400 if none was traced
cycles=$((longest > 0 ? longest + 200 : 2400))
status=0
"$project/tools/gate_sim.sh" scan_shift_tb "$netlist" "$work" "+cycles=$cycles" "${plusargs[@]}" || status=$?
log=$work/simulation.log

# Expect the simulation itself to fail the cut chain and pass the others
if [ "$fault" = yes ]; then
  if [ $status -ne 0 ] && grep -q "^chain $cut_chain: FAIL" "$log" && [ "$(grep -c '^chain [0-9]*: .*PASS$' "$log")" -eq 7 ]; then
    echo "scan shift fault: PASS, the cut in chain $cut_chain was caught"
    exit 0
  fi
  echo "scan shift fault: FAIL, the cut in chain $cut_chain was not caught alone"
  exit 1
fi

if [ "$traced" = no ]; then
  echo "scan shift: FAIL, a chain could not be traced in the netlist"
  exit 1
fi

# Pass only on the testbench's own verdict, so that a run cut short fails
if [ $status -ne 0 ] || ! grep -q '^scan shift: PASS$' "$log"; then
  echo "scan shift: FAIL"
  exit 1
fi
