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
echo "no_slice3.v without u_slice3, cut_short.spef with $((nets / 2)) of $nets nets"
