#!/usr/bin/env bash
# Release 1.3 source copy
set -euo pipefail
cd "$(dirname "$0")/.."

source=build/eco/source
patched=build/eco/patched_cases
python=${PYTHON_EXE:-python3}

# Copy the frozen sources
echo "eco source: copying rtl, model, tb, designs, tests/cases, tests/latency and tests/fourstate into $source"
rm -rf "$source" "$patched"
mkdir -p "$source/tests"
cp -r rtl model tb designs "$source/"
cp -r tests/cases tests/latency tests/fourstate "$source/tests/"
rm -rf "$source/model/__pycache__"

# Apply the ECO
echo "eco source: applying eco/release_1_3.patch"
if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$source" < eco/release_1_3.patch; then
  echo "eco source FAIL: eco/release_1_3.patch does not apply to the tree"
  exit 1
fi

# Regenerate the cases and compare them with the patch's
echo "eco source: rerunning the patched case generator"
cp -r "$source/tests/cases" "$patched"
PYTHONDONTWRITEBYTECODE=1 "$python" "$source/model/gen_cases.py"
if ! diff -r "$patched" "$source/tests/cases" > build/eco/patched_cases.diff; then
  echo "eco source FAIL: the generator's case files differ from the patch's (build/eco/patched_cases.diff):"
  head -n 20 build/eco/patched_cases.diff
  exit 1
fi
rm -rf "$patched" build/eco/patched_cases.diff
echo "eco source: every case file equals the generator's output"
