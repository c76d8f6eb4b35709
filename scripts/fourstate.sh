#!/bin/bash
set -uo pipefail

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/cell_models.sh"
mode=${1:-}
out=${2:-}
[ -n "$mode" ] && [ -n "$out" ] || fail "usage: fourstate.sh rtl OUT [RTL_DIR] | netlist OUT SLICE_NETLIST TOP_NETLIST -- SIMULATE..."
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ "${1:-}" = "--" ] || fail "no simulator command after '--'"
shift
[ $# -gt 0 ] || fail "empty simulator command"

mkdir -p "$out" || fail "cannot make $out"
list="$out/files.f"
bench="$root/tb/hsb_reset_x_tb.sv"
[ -f "$bench" ] || fail "missing $bench"

# FILE LIST
# The simulator command comes from make after '--' and must read OUT/files.f.
case "$mode" in
  rtl)
    [ ${#inputs[@]} -le 1 ] || fail "rtl mode takes one folder at most"
    rtl=${inputs[0]:-$root/rtl}
    [ -f "$rtl/hsb_top.v" ] && [ -f "$rtl/hsb_slice.v" ] || fail "hsb_top.v or hsb_slice.v is missing in $rtl"
    sources=("$rtl"/*.v)
    ;;
  netlist)
    [ ${#inputs[@]} -eq 2 ] || fail "netlist mode wants the slice's and the top's inputs"
    for netlist in "${inputs[@]}"; do
      [ -s "$netlist" ] || fail "missing netlist $netlist"
    done
    cell_models "$out/cells" "${inputs[@]}" > "$out/models.txt" || fail "cannot write the cell models"
    mapfile -t models < "$out/models.txt"
    sources=("${inputs[@]}" "${models[@]}")
    ;;
  *)
    fail "unknown mode '$mode'"
    ;;
esac
sources+=("$root"/tb/sram/*.v)
if [ "$mode" = rtl ]; then
  sources+=("$root"/tb/cells/*.v)
fi
sources+=("$bench")
printf '%s\n' "${sources[@]}" > "$list"

# RUN
log="$out/sim.log"
"$@" > "$log" 2>&1
status=$?
grep -E "FOURSTATE|Error|error" "$log" | head -20
if [ $status -ne 0 ]; then
  tail -5 "$log"
  fail "the simulator exited with $status, see $log"
fi
grep -q "^FOURSTATE PASS" "$log" || fail "no FOURSTATE PASS in $log"
exit 0
