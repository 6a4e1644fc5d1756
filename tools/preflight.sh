#!/usr/bin/env bash
set -uo pipefail

python=${PYTHON:-python3}
missing=()

# tools of the make include, the sign-off command, the formal checks and the recipes' commands
commands=("$@" signoff klayout sby yosys yosys-smtbmc yosys-abc yices-smt2 perl md5sum cmp /usr/bin/time "$python")
for command in "${commands[@]}"; do
  command -v "$command" >/dev/null 2>&1 || missing+=("command $command")
done

# the formal checks read SystemVerilog through the slang frontend
if command -v yosys >/dev/null 2>&1 && ! yosys -Q -p 'help read_slang' 2>/dev/null | grep -q 'read_slang \['; then
  missing+=("Yosys command read_slang")
fi

# the formal checks run under pytest
if command -v "$python" >/dev/null 2>&1 && ! "$python" -c 'import pytest' >/dev/null 2>&1; then
  missing+=("Python module pytest in $python")
fi

# the GDS merge runs KLayout's Python module
if [ -z "${PYTHON_EXE:-}" ]; then
  missing+=("PYTHON_EXE, the Python that holds KLayout's module")
elif ! "$PYTHON_EXE" -c 'import klayout.db' >/dev/null 2>&1; then
  missing+=("Python module klayout.db in $PYTHON_EXE")
fi

if [ ${#missing[@]} -gt 0 ]; then
  for item in "${missing[@]}"; do
    echo "preflight: missing $item" >&2
  done
  exit 1
fi
echo "preflight: ${#commands[@]} commands, read_slang, pytest in $python and klayout.db in $PYTHON_EXE found"
