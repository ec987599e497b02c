#!/bin/sh
# Metal revision against release 2.0
set -eu

unit=join_engine
if [ "${1:-}" = "--unit" ]; then
  unit=$2
  shift 2
fi
[ $# -eq 3 ] || { echo "usage: metal_equivalence.sh [--unit join_engine|register_file] RELEASE_FILES METAL_FILES WORK"; exit 2; }
release_files=$1
metal_files=$2
work=$3
for list in "$release_files" "$metal_files"; do
  test -f "$list" || { echo "metal-equivalence: FAIL, no file list $list"; exit 1; }
done

project=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memory=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
technology=$kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Choose the wrappers, clock and resets of the unit
case $unit in
  join_engine)
    top=count_unmapped
    wrapper=$project/eco/metal/count_unmapped.sv
    libraries="['$cells', '$memory']"
    clock=clk
    control_rule=off
    constants="constants: {scan_en: 0, test_mode: 0}"
    reset="{rst_n: 0, s_axi_aresetn: 0, s_axi_phase: 1}"
    reset_cycles=4
    ;;
  register_file)
    top=register_file_unmapped
    wrapper=$project/eco/metal/register_file_unmapped.sv
    libraries="['$cells']"
    clock=axi_clk
    control_rule=on
    constants=""
    reset="{reset_n: 0, early_reset_n: 0}"
    reset_cycles=1
    ;;
  *)
    echo "metal-equivalence: FAIL, no unit $unit"
    exit 1
    ;;
esac

# Work in the real folder with the inputs one level below, as the checker asks
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"
echo "metal-equivalence: $unit of release 2.0 ($release_files) against the metal revision ($metal_files) in $work"

# Write the reference from the release RTL
echo "metal-equivalence: writing the reference of release 2.0"
gatesyn ref --top $top --lib "$cells" --lib "$memory" -o in/ref.v --findings in/findings.txt \
  $(cat "$release_files") "$wrapper" > ref.log 2>&1 \
  || { tail -20 ref.log; echo "metal-equivalence: FAIL, no reference"; exit 1; }

# Synthesize the metal revision with every register kept by name, and its stages as hints
echo "metal-equivalence: synthesizing the metal revision"
gatesyn --top $top --lib "$cells" --lib "$memory" --lef "$technology" --threads "${EQUIVALENCE_THREADS:-8}" \
  --same-polarity --registers keep --stages in/stages -o in/net.v $(cat "$metal_files") "$wrapper" > synth.log 2>&1 \
  || { tail -20 synth.log; echo "metal-equivalence: FAIL, no netlist"; exit 1; }
grep 'FLOW-040' synth.log || true

# Compare in functional mode only, from the unit's resets held together
# The whole design has two clocks, so its guard against pulses on clocks and resets is off.
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: $libraries
mode: replace
golden_x: free
coarse_cells: true
clock: ['$clock']
control_rule: $control_rule
$constants
reset: $reset
reset_cycles: $reset_cycles
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: ${EQUIVALENCE_BUDGET:-1500}
threads: ${EQUIVALENCE_THREADS:-8}
JOB

# Prove it; only exit 0 is a pass
echo "metal-equivalence: proving, at most ${EQUIVALENCE_BUDGET:-1500} s"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log | tail -1
[ "$status" -eq 0 ] || grep -m 3 'diagnosis: \(points\|suspect\)' run.log || true
case $status in
  0) echo "metal-equivalence: PASS" ;;
  1) echo "metal-equivalence: FAIL, the revisions differ"; exit 1 ;;
  2) echo "metal-equivalence: FAIL, no answer within the budget"; exit 1 ;;
  *) echo "metal-equivalence: FAIL, the checker ended with exit $status"; exit 1 ;;
esac
