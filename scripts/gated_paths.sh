#!/usr/bin/env bash
# Registers behind clock gates, at the fast corner
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/gated_paths.sh NETLIST SPEF TOP SDC SAMPLE [OUT]"
  exit 2
}

[ $# -ge 5 ] || usage
netlist=$1
spef=$2
top=$3
sdc=$4
sample=$5
out=${6:-build/gated_paths}

# Check the tools and inputs
for tool in sta make gunzip; do
  command -v "$tool" >/dev/null 2>&1 || { echo "gated paths FAIL: $tool is not installed"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "gated paths FAIL: FLOW_HOME is not set"; exit 1; }
for input in "$netlist" "$spef" "$sdc"; do
  [ -s "$input" ] || { echo "gated paths FAIL: $input is missing"; exit 1; }
done
platform=$FLOW_HOME/platforms/asap7

# Copy the kit's fast Liberty files
mkdir -p "$out/lib"
files=$(printf 'include $(PLATFORM_DIR)/config.mk\nlist:\n\t@echo $(BC_NLDM_LIB_FILES)\n' |
  make -s -f - list PLATFORM_DIR="$platform" ASAP7_USE_VT="LVT RVT SLVT")
liberty=""
for file in $files; do
  copy=$out/lib/$(basename "$file" .gz)
  [ -s "$copy" ] || gunzip -c -f "$file" > "$copy"
  liberty="$liberty $copy"
done
for memory in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28; do
  liberty="$liberty $platform/lib/NLDM/$memory.lib"
done
# A top reads its clusters' fast view, given in GATED_BLOCK_LIBERTY
liberty="$liberty ${GATED_BLOCK_LIBERTY:-}"

# Run the count and the sample path
echo "gated paths of $top under $sdc"
GATED_LIBERTY="$liberty" GATED_NETLIST=$netlist GATED_SPEF=$spef GATED_TOP=$top GATED_SDC=$sdc \
  GATED_SAMPLE=$sample sta -no_init -no_splash -exit scripts/gated_paths.tcl
