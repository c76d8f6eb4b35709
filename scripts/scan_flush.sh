#!/bin/bash
set -uo pipefail

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/cell_models.sh"
usage="usage: scan_flush.sh slice OUT CHAINS NETLIST REPORT | top OUT CHAINS NETLIST REPORT SLICE_NETLIST SLICE_REPORT -- SIMULATE..."
level=${1:-}
out=${2:-}
chains=${3:-}
[ -n "$level" ] && [ -n "$out" ] && [ -n "$chains" ] || fail "$usage"
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ "${1:-}" = "--" ] || fail "no simulator command after '--'"
shift
[ $# -gt 0 ] || fail "empty simulator command"

case "$level" in
  slice) [ ${#inputs[@]} -eq 2 ] || fail "$usage" ;;
  top) [ ${#inputs[@]} -eq 4 ] || fail "$usage" ;;
  *) fail "unknown level '$level'" ;;
esac
for input in "${inputs[@]}"; do
  [ -s "$input" ] || fail "missing $input"
done
netlists=("${inputs[0]}")
report=${inputs[1]}
block_words=()
if [ "$level" = top ]; then
  netlists+=("${inputs[2]}")
  slice_report=${inputs[3]}
  # Slice k carries top bits [18k+17:18k], or whatever width its own chains have.
  slice_chains=$(grep -c '^scan_in' "$slice_report")
  block_words=(--block)
  for instance in $(grep -oE '^ *hsb_slice +u_slice[0-9]+' "${inputs[0]}" | awk '{print $2}'); do
    block_words+=("$instance=$slice_report:$(( ${instance#u_slice} * slice_chains ))")
  done
  [ ${#block_words[@]} -gt 1 ] || fail "no slice instance in ${inputs[0]}"
fi
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/scan_plan.svh" "$out/sim.log"

# CHAIN TRACE
# Lengths, order and clocks from the netlist against the stitch reports, and the
# inversion of each chain, which the bench expects. The trace reads the kit's
# Liberty to know each cell by its function.
python3 "$root/scripts/scan_trace.py" --top "hsb_$level" --netlist "${netlists[@]}" \
  --report "$report" "${block_words[@]}" --chains "$chains" --plan "$out/scan_plan.svh" \
  > "$out/trace.log" 2>&1
traced=$?
[ -s "$out/scan_plan.svh" ] || { tail -5 "$out/trace.log"; fail "the trace wrote no chain plan, see $out/trace.log"; }

# FILE LIST
# The simulator command comes from make after '--' and must read OUT/files.f.
cell_models "$out/cells" "${netlists[@]}" > "$out/models.txt" || fail "cannot write the cell models"
{
  echo "+incdir+$out"
  printf '%s\n' "${netlists[@]}"
  cat "$out/models.txt"
  printf '%s\n' "$root"/tb/sram/*.v
  echo "$root/tb/hsb_scan_flush_tb.sv"
} > "$out/files.f"

# RUN
log="$out/sim.log"
"$@" > "$log" 2>&1
status=$?

# RESULTS
grep "FAIL" "$out/trace.log" | grep -v "^SCAN TRACE" | head -20
grep -E "^SCAN hsb_" "$log"
grep -E "^SCAN TRACE (PASS|FAIL)" "$out/trace.log"
grep -E "^SCAN SHIFT (PASS|FAIL)" "$log"
seen=$(grep -cE "^SCAN hsb_$level chain [0-9]+ " "$log")
problems=()
[ $traced -eq 0 ] || problems+=("the chain trace failed, see $out/trace.log")
[ $status -eq 0 ] || { tail -5 "$log"; problems+=("the simulator exited with $status, see $log"); }
[ "$seen" -eq "$chains" ] || problems+=("$seen chains simulated, the plan has $chains")
grep -q "^SCAN SHIFT PASS" "$log" || problems+=("the shift simulation failed, see $log")
if [ ${#problems[@]} -gt 0 ]; then
  for problem in "${problems[@]}"; do
    echo "SCAN FLUSH FAIL: hsb_$level: $problem"
  done
  exit 1
fi
echo "SCAN FLUSH PASS: hsb_$level, $chains chains traced and shifted"
exit 0
