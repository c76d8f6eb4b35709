#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
usage="usage: run_scan_cases.sh OUT SLICE_NETLIST SLICE_REPORT TOP_NETLIST TOP_REPORT -- FLUSH_SIMULATE... -- FOURSTATE_SIMULATE..."
[ $# -ge 5 ] || { echo "$usage"; exit 1; }
out=$1
slice=$2
slice_report=$3
top=$4
top_report=$5
shift 5
[ "${1:-}" = "--" ] || { echo "$usage"; exit 1; }
shift
flush_simulate=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  flush_simulate+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "$usage"; exit 1; }
shift
fourstate_simulate=("$@")
[ ${#flush_simulate[@]} -gt 0 ] && [ ${#fourstate_simulate[@]} -gt 0 ] || { echo "$usage"; exit 1; }
for input in "$slice" "$slice_report" "$top" "$top_report"; do
  [ -s "$input" ] || { echo "missing $input"; exit 1; }
done
mkdir -p "$out"
passed=0
failed=0

# expect NAME pass|fail PATTERN... -- COMMAND...
# A bad case counts only when its check exits 1 and prints every pattern, so a crash
# or a check that stopped early does not pass for the expected failure.
expect() {
  local name=$1 status=$2
  shift 2
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  local log="$out/$name.log"
  "$@" > "$log" 2>&1
  local code=$?
  local problem=""
  if [ "$status" = pass ] && [ $code -ne 0 ]; then
    problem="exit $code, expected 0"
  elif [ "$status" = fail ] && [ $code -ne 1 ]; then
    problem="exit $code, expected 1"
  fi
  for pattern in "${patterns[@]}"; do
    grep -qF -- "$pattern" "$log" || problem="${problem:+$problem; }missing '$pattern'"
  done
  if [ -n "$problem" ]; then
    echo "case $name: FAILED ($problem), see $log"
    failed=$((failed + 1))
  else
    echo "case $name: ok"
    passed=$((passed + 1))
  fi
}

# broken NAME NETLIST CASE WORDS...
# Writes the broken copy of a netlist that a case simulates.
broken() {
  local name=$1 netlist=$2
  shift 2
  python3 tests/cases/scan_flush/break_netlist.py --netlist "$netlist" --report "$slice_report" \
    --out "$out/$name.v" "$@" || { echo "case $name: cannot write its netlist"; failed=$((failed + 1)); return 1; }
}

# flush LEVEL NAME CHAINS NETLIST... runs the scan flush on OUT/NAME.
flush() {
  local level=$1 name=$2 chains=$3 netlist=$4
  shift 4
  scripts/scan_flush.sh "$level" "$out/$name" "$chains" "$netlist" "$@" -- \
    "${flush_simulate[@]/@FILES@/$out/$name/files.f}"
}

# SCAN FLUSH
# Two neighbours of slice chain 3 change places: the chain still shifts, but not in
# the stitched order.
broken scan_swapped_flops "$slice" swap 3 100 &&
  expect scan_swapped_flops fail "chain   3 clk   length  395 traced  395 inverted FAIL flop 100 is" "SCAN TRACE FAIL: 1 of 18 chains" \
    "SCAN SHIFT PASS: hsb_slice 18 of 18 chains" "SCAN FLUSH FAIL: hsb_slice: the chain trace failed" -- \
    flush slice scan_swapped_flops 18 "$out/scan_swapped_flops.v" "$slice_report"

# A chain flop's scan input tied low: the trace stops there and nothing arrives at scan_out.
broken scan_cut_link "$slice" cut 5 200 &&
  expect scan_cut_link fail "chain   5 clk   length  395 traced    - -        FAIL broken after" "chain 5 clk length 395 untraced FAIL" \
    "SCAN SHIFT FAIL: hsb_slice 17 of 18 chains" -- \
    flush slice scan_cut_link 18 "$out/scan_cut_link.v" "$slice_report"

# A chain flop whose scan enable is tied low: its links trace well, and only the flush fails.
broken scan_no_enable "$slice" no-enable 7 50 &&
  expect scan_no_enable fail "chain 7 clk length 395 inverted FAIL" \
    "SCAN SHIFT FAIL: hsb_slice 17 of 18 chains" -- \
    flush slice scan_no_enable 18 "$out/scan_no_enable.v" "$slice_report"

# The good slice against a plan of 16 chains
expect scan_chain_count fail "FAIL hsb_slice has 18 scan inputs and 18 scan outputs, the plan has 16 chains" \
  "SCAN FLUSH FAIL: hsb_slice" -- \
  flush slice scan_chain_count 16 "$slice" "$slice_report"

# At the top, slice 0's first two scan inputs exchanged, so top bits 0 and 1 run
# through each other's slice chain, of other lengths.
broken scan_crossed_inputs "$top" cross u_slice0 scan_in 0 1 &&
  expect scan_crossed_inputs fail "ends on scan_out[1]; passes through [('u_slice0', 1)], planned u_slice0 chain 0" \
    "chain 0 clk length 396 inverted FAIL" \
    "SCAN SHIFT FAIL: hsb_top 90 of 92 chains" -- \
    flush top scan_crossed_inputs 92 "$out/scan_crossed_inputs.v" "$top_report" "$slice" "$slice_report"

# CELLS BY FUNCTION
# A clock inverter in front of a chain flop is followed by its Liberty function, so
# chain 3 turns from inverted to direct and still shifts.
broken scan_clock_inverter "$slice" insert 3 100 CKINVDCx5p33_ASAP7_75t_R A Y &&
  expect scan_clock_inverter pass "SCAN hsb_slice chain 3 clk length 395 direct PASS" "SCAN TRACE PASS: 18 chains" \
    "SCAN FLUSH PASS: hsb_slice" -- \
    flush slice scan_clock_inverter 18 "$out/scan_clock_inverter.v" "$slice_report"

# The same place with a hold buffer of a flavour that no Liberty describes. The
# simulator has no model for it either, so only the trace runs.
broken scan_unknown_cell "$slice" insert 3 100 HB1xp67_ASAP7_75t_X A Y &&
  expect scan_unknown_cell fail "scan_case_cell, a HB1xp67_ASAP7_75t_X, which no Liberty describes" \
    "SCAN TRACE FAIL: 1 of 18 chains, 1 plan faults" -- \
    python3 scripts/scan_trace.py --top hsb_slice --netlist "$out/scan_unknown_cell.v" --report "$slice_report" \
    --chains 18 --plan "$out/scan_unknown_cell.svh"

# A NAND with one input tied high shifts like an inverter, but only one-input cells
# are followed, so the trace breaks there and the flush fails.
broken scan_two_input_gate "$slice" insert 3 100 NAND2xp5_ASAP7_75t_R A Y "B=1'b1" &&
  expect scan_two_input_gate fail "chain   3 clk   length  395 traced    - -        FAIL broken after" \
    "SCAN FLUSH FAIL: hsb_slice: the chain trace failed" -- \
    flush slice scan_two_input_gate 18 "$out/scan_two_input_gate.v" "$slice_report"

# FOUR-STATE RESET SIMULATION
# The slice's reset register held inactive, so the slices at both levels keep their unknown state.
broken fourstate_no_slice_reset "$slice" tie 'reset_n$_DFF_P_' D "1'b1" &&
  expect fourstate_no_slice_reset fail "slice controls desc_credit x" "FOURSTATE FAIL" -- \
    scripts/fourstate.sh netlist "$out/fourstate_no_slice_reset" "$out/fourstate_no_slice_reset.v" "$top" -- \
    "${fourstate_simulate[@]/@FILES@/$out/fourstate_no_slice_reset/files.f}"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
