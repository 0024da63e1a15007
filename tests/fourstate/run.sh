#!/bin/bash
# Four-state reset run of nc_core
set -uo pipefail

fail() {
  echo "fourstate FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 [ROOT] [--cluster NETLIST --core NETLIST] [--bench-tree DIR] [--out DIR]"
  fail "${1:-bad arguments}"
}

# Paths given by the caller count from the caller's folder
given() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

# Take the project root from the argument, or from this script's place
root_given=""
if [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; then
  root_given=$1
  shift
fi
root=${root_given:-$(dirname "$0")/../..}
root=$(cd "$root" 2>/dev/null && pwd) || fail "no project root at $root_given"
echo "project root $root"

# Read the options
cluster_netlist=""
core_netlist=""
bench_tree=$root
out=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage "$1 needs a value"
  case $1 in
    --cluster) cluster_netlist=$(given "$2") ;;
    --core) core_netlist=$(given "$2") ;;
    --bench-tree) bench_tree=$(given "$2") ;;
    --out) out=$(given "$2") ;;
    *) usage "unknown option $1" ;;
  esac
  shift 2
done
if [ -n "$cluster_netlist$core_netlist" ]; then
  [ -n "$cluster_netlist" ] && [ -n "$core_netlist" ] || usage "a gate-level run needs both --cluster and --core"
  level=netlist
  out=${out:-$root/build/fourstate_netlist}
  compile_limit=1800
  run_limit=900
else
  level=rtl
  out=${out:-$root/build/fourstate}
  # timeout takes 0 as no limit, and the RTL compile has none
  compile_limit=0
  run_limit=300
fi
mkdir -p "$out" || fail "cannot make $out"

# Check the tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
if [ $level = netlist ]; then
  command -v yosys >/dev/null || fail "yosys is not installed"
fi
flow_home=${FLOW_HOME:-/opt/orfs/flow}
[ -d "$flow_home/platforms/asap7" ] || fail "no asap7 platform under $flow_home"

# Find the clock gate model in the kit
stdcells=$flow_home/platforms/asap7/verilog/stdcell
kit_models=$(grep -l '^module ICGx1_ASAP7_75t_R ' "$stdcells"/*.v 2>/dev/null)
[ "$(echo "$kit_models" | grep -c .)" = 1 ] || fail "expected one kit model of ICGx1_ASAP7_75t_R in $stdcells"
echo "clock gate model from $kit_models"

# The kit ships Verilog for its RVT cells only. The ICG has the same function in
# every threshold flavour, so the RVT model is copied under the LVT cell's name.
# The kit file defines its latch primitive twice, and only the first is taken.
icg_model=$out/ICGx1_ASAP7_75t_L.v
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch /{keep=1} keep{print} keep && /^endprimitive/{exit}' "$kit_models"
  echo '`celldefine'
  awk '/^module ICGx1_ASAP7_75t_R /{keep=1} keep{print} keep && /^endmodule/{exit}' "$kit_models" \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
  echo '`endcelldefine'
} > "$icg_model"
grep -q '^endprimitive' "$icg_model" || fail "altos_latch not found in $kit_models"
grep -q '^module ICGx1_ASAP7_75t_L ' "$icg_model" && grep -q '^endmodule' "$icg_model" \
  || fail "ICGx1_ASAP7_75t_R not found in $kit_models"

sources=$out/sources.f
echo "+timescale+1ns/1ps" > "$sources"
if [ $level = rtl ]; then
  # List the sources in the order of the design file
  design=$root/designs/nc_core.json
  rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "cannot read the file list of $design"
  [ -n "$rtl_files" ] || fail "empty file list in $design"

  for file in $rtl_files; do
    [ -f "$root/$file" ] || fail "missing source $file"
    echo "$root/$file" >> "$sources"
  done
  memory_models=$(ls "$root"/rtl/macro_models/*.v 2>/dev/null)
  [ -n "$memory_models" ] || fail "no memory models in rtl/macro_models"
  echo "$memory_models" >> "$sources"
  echo "$icg_model" >> "$sources"
else
  # List the netlists with the kit's cell models, the memory models and the clock gate model
  echo "gate level: cluster $cluster_netlist, core $core_netlist"
  for netlist in "$cluster_netlist" "$core_netlist"; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
  done
  python3 "$root/tests/gate_level/sources.py" --cluster "$cluster_netlist" --core "$core_netlist" \
    --clock-gate "$icg_model" --out "$out" --root "$root" 2>&1 | tee "$out/sources.log"
  if [ "${PIPESTATUS[0]}" != 0 ]; then
    reason=$(sed -n 's/^error: //p' "$out/sources.log" | tail -1)
    fail "${reason:-the gate-level sources could not be listed, see $out/sources.log}"
  fi
  cat "$out/netlist.f" >> "$sources"
fi
bench=$bench_tree/tests/fourstate/nc_fourstate_tb.sv
[ -f "$bench" ] || fail "missing bench $bench"
echo "$bench" >> "$sources"
echo "$(grep -c . "$sources") lines in $sources"

# Compile
echo "compiling"
start=$(date +%s)
timeout "$compile_limit" iverilog -g2012 -s nc_fourstate_tb -o "$out/fourstate.vvp" -c "$sources" > "$out/compile.log" 2>&1
status=$?
[ $status = 124 ] && fail "iverilog timed out after $compile_limit s, see $out/compile.log"
[ $status = 0 ] || { tail -20 "$out/compile.log"; fail "iverilog stopped with status $status"; }

# Icarus makes an always_comb block that reads a constant select sensitive to
# the whole vector. That costs speed, not accuracy, so only that note is let through.
others=$(grep -v 'sorry: constant selects in always_\* processes are not fully supported' "$out/compile.log")
if [ -n "$others" ]; then
  echo "$others" | head -20
  fail "iverilog printed $(echo "$others" | wc -l) unexpected lines, see $out/compile.log"
fi
echo "compiled, $(grep -c . "$out/compile.log") sensitivity notes in $out/compile.log"
[ $level = netlist ] && echo "compiled in $(($(date +%s) - start)) s"

# Simulate
echo "simulating"
start=$(date +%s)
timeout "$run_limit" vvp -n "$out/fourstate.vvp" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
[ $status = 124 ] && fail "the simulation timed out after $run_limit s"
[ $level = netlist ] && echo "simulated in $(($(date +%s) - start)) s"

verdict=$(grep -o 'fourstate FAIL: .*' "$out/run.log" | head -1)
[ -n "$verdict" ] && fail "${verdict#fourstate FAIL: }"
[ $status = 0 ] || fail "vvp ended with status $status and no verdict"
grep -qx 'fourstate PASS' "$out/run.log" || fail "the simulation ended without a verdict"
echo "fourstate PASS"
