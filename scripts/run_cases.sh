#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=build/cases
if [ $# -gt 0 ] && [ "$1" != "--" ]; then
  out=$1
  shift
fi
if [ "${1:-}" = "--" ]; then
  shift
fi
simulate=("$@")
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

# FLOORPLAN IR ESTIMATE
ir=tests/cases/ir_estimate
ir_words=(--level slice --nets VDD --cells grid_case=20 --tile 4)
expect ir_good_grid pass "VDD  slice" "IR ESTIMATE PASS" -- \
  python3 scripts/ir_estimate.py "${ir_words[@]}" --def $ir/good_grid.def
expect ir_weak_grid fail "limit 0.5%  FAIL" "IR ESTIMATE FAIL" -- \
  python3 scripts/ir_estimate.py "${ir_words[@]}" --def $ir/weak_grid.def
expect ir_open_strap fail "rail nodes are not connected to a feed" -- \
  python3 scripts/ir_estimate.py "${ir_words[@]}" --def $ir/open_strap.def
expect ir_cut_short fail "no END DESIGN" -- \
  python3 scripts/ir_estimate.py "${ir_words[@]}" --def $ir/cut_short.def

# A small top with one block: the four shares, the regions from its rows and the worst path pass,
# and rows with no ends, no placed DEF or a region with no cells fail.
top_words=(--level top --nets VDD --block grid_case=$ir/good_grid.def --cells grid_case=20 --tile 4 --block-tile 4
  --sources $ir/top_case.bumps.toml --slice-estimate $ir/slice_estimate.txt)
expect ir_top_good pass "VDD  top-pins" "VDD  top-cells" "VDD  slice-cells" "VDD  total" \
  "Row regions of top_case" "spine x 11.99 to 28.00" "by layer:" "LP check on 5 nodes within 0.0000%" \
  "IR ESTIMATE PASS" -- \
  python3 scripts/ir_estimate.py "${top_words[@]}" --def $ir/top_case.def --placed top_case=$ir/top_placed.def \
  --trace --lp-check 5
expect ir_top_no_ends fail "not a west end, a spine and an east end" "IR ESTIMATE FAIL" -- \
  python3 scripts/ir_estimate.py "${top_words[@]}" --def $ir/top_no_ends.def --placed top_case=$ir/top_placed.def
expect ir_top_no_placed fail "its row regions need the placed DEF" -- \
  python3 scripts/ir_estimate.py "${top_words[@]}" --def $ir/top_case.def --cells top_case=100
expect ir_top_empty_west fail "the west region (x 0.00 to 11.99) holds no placed cell" -- \
  python3 scripts/ir_estimate.py "${top_words[@]}" --def $ir/top_case.def --placed top_case=$ir/top_placed_no_west.def
expect ir_picture_good pass "grid_case  VDD" "cell308 M1 (7.0, 3.8)" -- \
  python3 scripts/ir_picture.py --level grid_case slice $ir/routed_run $ir/slice_estimate.txt "$out/ir_picture.png"
expect ir_picture_bad_line fail "IR PICTURE FAIL" "VSS.voltage.csv line 101: cannot read" -- \
  python3 scripts/ir_picture.py --level grid_case slice $ir/bad_run $ir/slice_estimate.txt "$out/ir_picture_bad.png"

# TARGETS
targets=tests/cases/check_targets
expect targets_slice_bad fail \
  "FAIL keep-outs: 1 M6 bands hold 31 of 168" "1 shapes inside" \
  "FAIL pin sides: 4 of 5" "clk2 (north)" \
  "FAIL routing layers" "settings route signal up to M7" \
  "FAIL scan chains" "chain 0 clocks ['clk', 'clk2']" \
  "FAIL SLVT share: 2 of 5 cells" \
  "PASS placed" "TARGETS FAIL" -- \
  python3 scripts/check_targets.py --level slice --def $targets/slice_bad.def --settings $targets/slice_bad.tcl
expect targets_slice_good pass \
  "PASS macro orientation: u_bank.u_high.u_ram FN west with pins east, u_bank.u_low.u_ram N east with pins west" \
  "PASS scan chains: 1 chains, 3 flops" "3 inverters on the chains" "TARGETS PASS" -- \
  python3 scripts/check_targets.py --level slice --def $targets/slice_good.def --settings $targets/slice_good.tcl
expect targets_turned_bank fail \
  "FAIL macro orientation" "wrong: u_bank.u_low.u_ram FN in the east half with pins east" \
  "PASS scan chains" "TARGETS FAIL" -- \
  python3 scripts/check_targets.py --level slice --def $targets/slice_turned_bank.def --settings $targets/slice_good.tcl
expect targets_cut_short fail "FAIL input: cannot check" "no END DESIGN" -- \
  python3 scripts/check_targets.py --level slice --def $targets/cut_short.def --settings $targets/slice_bad.tcl
expect targets_no_settings fail "FAIL input: cannot check" -- \
  python3 scripts/check_targets.py --level slice --def $targets/slice_bad.def --settings $targets/missing.tcl

# Buffers, inverters and scan flops are known by their Liberty function. The chain's input
# inverter made a buffer leaves its two clock inverters, so the chain ends inverted.
expect targets_inverted_chain pass "2 inverters on the chains, 1 chains inverted end to end" "TARGETS PASS" -- \
  python3 scripts/check_targets.py --level slice --def $targets/slice_inverted_chain.def --settings $targets/slice_good.tcl
expect targets_unknown_cell fail "chain 0 after 3 flops: u_hold0 is a HB1xp67_ASAP7_75t_X, which no Liberty describes" \
  "1 instances of cells that no Liberty describes, first u_hold0 (HB1xp67_ASAP7_75t_X)" "TARGETS FAIL" -- \
  python3 scripts/check_targets.py --level slice --def $targets/slice_unknown_cell.def --settings $targets/slice_good.tcl \
  --lef $targets/unknown_cell.lef
expect targets_two_input_gate fail "chain 0 splits or stops after 2 flops (0 next pins)" \
  "1 scan flops on no chain, first r2" "TARGETS FAIL" -- \
  python3 scripts/check_targets.py --level slice --def $targets/slice_two_input_gate.def --settings $targets/slice_good.tcl

# Utilization is judged at placement, 54% within one point, and the routed figure, without
# fillers and decaps, is only shown.
expect targets_narrow_core fail "FAIL utilization: placed 55.62% (target 54%, 53 to 55%)" "TARGETS FAIL" -- \
  python3 scripts/check_targets.py --level slice --def $targets/slice_narrow_core.def --settings $targets/slice_good.tcl
expect targets_routed pass "PASS utilization: placed 53.99% (target 54%, 53 to 55%), routed 54.49% (not judged)" \
  "INFO utilization definition: standard cells, taps and macros over the core area" "TARGETS PASS" -- \
  python3 scripts/check_targets.py --level slice --def $targets/slice_good.def --settings $targets/slice_good.tcl \
  --routed-def $targets/slice_routed.def
expect targets_routed_cut_short fail "FAIL utilization: cannot check" "no END DESIGN" -- \
  python3 scripts/check_targets.py --level slice --def $targets/slice_good.def --settings $targets/slice_good.tcl \
  --routed-def $targets/cut_short.def

# SCAN CHAIN TRACE
# A small chain through clock inverters, a hold buffer and a buffer in all three threshold
# flavours, its clock through two inverters and a clock gate.
trace=tests/cases/scan_flush
trace_words=(--top hsb_slice --report $trace/trace_chain.txt --chains 1)
expect trace_inverters pass "chain   0 clk   length    3 traced    3 inverted PASS" "SCAN TRACE PASS" -- \
  python3 scripts/scan_trace.py "${trace_words[@]}" --netlist $trace/trace_inverters.v --plan "$out/trace_inverters.svh"
expect trace_unknown_cell fail "q0 reaches u_hold0, a HB1xp67_ASAP7_75t_X, which no Liberty describes" \
  "SCAN TRACE FAIL: 1 of 1 chains, 1 plan faults" -- \
  python3 scripts/scan_trace.py "${trace_words[@]}" --netlist $trace/trace_unknown_cell.v --plan "$out/trace_unknown_cell.svh"
expect trace_two_input_gate fail "FAIL broken after r1" "SCAN TRACE FAIL: 1 of 1 chains" -- \
  python3 scripts/scan_trace.py "${trace_words[@]}" --netlist $trace/trace_two_input_gate.v --plan "$out/trace_two_input_gate.svh"
expect trace_inverted_clock fail "FAIL shifts on the falling edge of clk" "SCAN TRACE FAIL: 1 of 1 chains" -- \
  python3 scripts/scan_trace.py "${trace_words[@]}" --netlist $trace/trace_inverted_clock.v --plan "$out/trace_inverted_clock.svh"
expect trace_no_liberty fail "SCAN TRACE FAIL: cannot read the Liberty: no Liberty file" -- \
  python3 scripts/scan_trace.py "${trace_words[@]}" --netlist $trace/trace_inverters.v --plan "$out/trace_no_liberty.svh" \
  --liberty $trace/missing.lib

# IR COMPARISON
# The estimate must not fall below the routed drop, and a report without the drop can't pass.
compare=tests/cases/ir_compare
expect ir_compare_above pass "IR COMPARE PASS: slice estimate 2.08 mV" -- \
  python3 scripts/ir_compare.py --level slice --estimate $compare/slice_estimate.txt --report $compare/routed_low.json
expect ir_compare_below fail "IR COMPARE FAIL: slice estimate 2.08 mV 0.330%, routed 2.45 mV" -- \
  python3 scripts/ir_compare.py --level slice --estimate $compare/slice_estimate.txt --report $compare/routed_high.json
expect ir_compare_no_figure fail "IR COMPARE FAIL: cannot read the routed drop" -- \
  python3 scripts/ir_compare.py --level slice --estimate $compare/slice_estimate.txt --report $compare/routed_missing.json
expect ir_compare_no_rail fail "has no 'top-pins' line for both rails" -- \
  python3 scripts/ir_compare.py --level top --estimate $compare/slice_estimate.txt --report $compare/routed_low.json
expect ir_compare_top_above pass "top VSS top-pins estimate" "IR COMPARE PASS: top estimate" -- \
  python3 scripts/ir_compare.py --level top --estimate $compare/top_estimate.txt --report $compare/routed_top.json
expect ir_compare_top_below fail "IR COMPARE FAIL: top estimate" -- \
  python3 scripts/ir_compare.py --level top --estimate $compare/top_estimate.txt --report $compare/routed_top_high.json

# BUFFER CENSUS
# A hold buffer on a data input and one on a scan input; the block limit counts four copies.
census=tests/cases/buffer_census
expect census_within pass "hold buffers behind input pins: 2 (data 1, scan 1)" "census block: 20 cells" "CENSUS PASS" -- \
  python3 scripts/buffer_census.py --level hsb_slice=$census/slice_hold_at_input.v:4 --max-input-hold hsb_slice=2 \
  --max-block-cells 20
expect census_over fail "CENSUS FAIL: hsb_slice has 2 hold buffers behind its input pins, over 1" \
  "CENSUS FAIL: 20 cells in the block, over 19" -- \
  python3 scripts/buffer_census.py --level hsb_slice=$census/slice_hold_at_input.v:4 --max-input-hold hsb_slice=1 \
  --max-block-cells 19
expect census_no_module fail "CENSUS FAIL: no module hsb_top" -- \
  python3 scripts/buffer_census.py --level hsb_top=$census/slice_hold_at_input.v
# FOUR-STATE SIMULATION
# Runs only when make gives the simulator command, with @FILES@ for the file list.
if [ ${#simulate[@]} -gt 0 ]; then
  case_out="$out/fourstate_x_after_reset"
  expect fourstate_x_after_reset fail "md_valid is unknown" "FOURSTATE FAIL" -- \
    scripts/fourstate.sh rtl "$case_out" tests/cases/fourstate/x_after_reset -- \
    "${simulate[@]/@FILES@/$case_out/files.f}"
else
  echo "case fourstate_x_after_reset: not run, no simulator command given"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
