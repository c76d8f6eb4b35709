#!/bin/bash
set -euo pipefail

out=$1
top_netlist=$2
slice_spef=$3
mkdir -p "$out"

# TOP WITHOUT ITS LAST SLICE
awk '/^ *hsb_slice u_slice3 \(/ { skip = 1 } !skip { print } skip && /\);/ { skip = 0 }' "$top_netlist" > "$out/no_slice3.v"
if grep -q 'u_slice3 (' "$out/no_slice3.v" || ! grep -q 'u_slice2 (' "$out/no_slice3.v"; then
  echo "no_slice3.v: the instance u_slice3 was not cut out of $top_netlist"
  exit 2
fi

# SLICE PARASITICS CUT SHORT
# The file stops cleanly before its second half of nets, so it still parses and leaves those nets bare.
nets=$(grep -c '^\*D_NET' "$slice_spef")
awk -v keep=$((nets / 2)) '/^\*D_NET/ && ++count > keep { exit } { print }' "$slice_spef" > "$out/cut_short.spef"
# A SLICE BUDGET THAT THE TOP CANNOT MEET
ports_sdc=$4
sed 's/^set input_min_delay .*/set input_min_delay 500/' "$ports_sdc" > "$out/late_budget.sdc"
grep -q '^set input_min_delay 500$' "$out/late_budget.sdc" || { echo "late_budget.sdc: no input_min_delay in $ports_sdc"; exit 2; }
echo "no_slice3.v without u_slice3, cut_short.spef with $((nets / 2)) of $nets nets, late_budget.sdc at 500 ps"
