#!/bin/bash
# Stops make signoff before any build when a command or Python module that its steps use is missing.
set -u

missing=()
for command in signoff openroad verilator patch git bc perl python3; do
  command -v "$command" > /dev/null || missing+=("command $command")
done
for module in numpy scipy tomllib; do
  python3 -c "import $module" 2> /dev/null || missing+=("python3 module $module (scripts/install.sh)")
done
python=${PYTHON_EXE:-python3}
"$python" -c "import klayout.db" 2> /dev/null || missing+=("module klayout.db for $python, which streams the GDS")

if [ ${#missing[@]} -gt 0 ]; then
  printf 'PREFLIGHT FAIL: missing %s\n' "${missing[@]}"
  exit 1
fi
echo "PREFLIGHT PASS: commands, Python modules and the GDS writer are present"
