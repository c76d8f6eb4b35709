#!/bin/bash
# Stops make signoff before any build when a command or Python module that its steps use is missing.
set -u

faults=()
for command in signoff openroad verilator patch git bc perl python3; do
  command -v "$command" > /dev/null || faults+=("missing command $command")
done
for module in numpy scipy tomllib; do
  python3 -c "import $module" 2> /dev/null || faults+=("missing python3 module $module (scripts/install.sh)")
done
python=${PYTHON_EXE:-python3}
"$python" -c "import klayout.db" 2> /dev/null || faults+=("missing module klayout.db for $python, which streams the GDS")

# CORES AND OTHER RUNS
# Sign-off's mutant proofs stop at a wall-clock limit, so the run needs the machine to itself, with its
# jobs and threads within the cores.
jobs=${SIGNOFF_JOBS:-6}
threads=${THREADS:-4}
needed=$((jobs + threads + 1))
if [ "$needed" -gt "$(nproc)" ]; then
  faults+=("$jobs sign-off jobs, $threads layout threads and the IR estimate need $needed cores, nproc gives $(nproc)")
fi
others=$(pgrep -f 'from signoff.cli import main' | wc -l)
if [ "$others" -gt 0 ]; then
  faults+=("$others other sign-off processes are running")
fi

if [ ${#faults[@]} -gt 0 ]; then
  printf 'PREFLIGHT FAIL: %s\n' "${faults[@]}"
  exit 1
fi
echo "PREFLIGHT PASS: commands, Python modules and the GDS writer are present, $needed of $(nproc) cores, no other sign-off run"
