#!/bin/bash
# SATURATION_COUNT testbench runs
set -uo pipefail

[ $# -ge 4 ] || { echo "usage: count_bench.sh rtl|gates FILE_LIST|NETLIST WORK TEST... [-- PLUSARGS...]"; exit 2; }
level=$1
design=$2
work=$3
shift 3
tests=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  tests+=("$1")
  shift
done
[ "${1:-}" = -- ] && shift
project=$(cd "$(dirname "$0")/.." && pwd -P)
period=$(python3 -c "import json; print(json.load(open('$project/design.json'))['clocks'][0]['period_ns'])")
mkdir -p "$work"

# Take the first result line of a log, or a failure when it has none
result() {
  grep -h -m1 -E '^BENCH (PASS|FAIL)' "$1" 2>/dev/null || echo "BENCH FAIL: no result in $1"
}

failed=0
for test in "${tests[@]}"; do
  plusargs=(+test="$test" +period_ns="$period" "$@")

  # Run the four-state simulator, then Verilator at RTL
  start=$(date +%s)
  if [ "$level" = gates ]; then
    "$project/tools/gate_sim.sh" saturation_count_tb "$design" "$work/$test" "${plusargs[@]}" > "$work/$test.out" 2>&1
    status=$?
    line=$(result "$work/$test/simulation.log")
    echo "count-bench: $test at gate level: $line ($(( $(date +%s) - start )) s)"
    [ $status -eq 0 ] && [ "$line" = "BENCH PASS" ] || failed=1
    continue
  fi
  "$project/tools/rtl_sim.sh" saturation_count_tb "$design" "$work/simulator_$test" "${plusargs[@]}" > /dev/null 2>&1
  status=$?
  line=$(result "$work/simulator_$test/simulation.log")
  middle=$(date +%s)
  "$work/verilator/bench" "${plusargs[@]}" > "$work/verilator_$test.log" 2>&1
  verilator_status=$?
  verilator_line=$(result "$work/verilator_$test.log")
  echo "count-bench: $test: simulator $line ($(( middle - start )) s), Verilator $verilator_line ($(( $(date +%s) - middle )) s)"
  [ $status -eq 0 ] && [ "$line" = "BENCH PASS" ] || failed=1
  [ $verilator_status -eq 0 ] && [ "$verilator_line" = "BENCH PASS" ] || failed=1
done
exit $failed
