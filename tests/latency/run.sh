#!/bin/bash
# Build and run the event latency probe with Verilator.
set -euo pipefail

fail() {
  echo "latency probe FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--cluster NETLIST --core NETLIST] [--bench-tree DIR] [--out DIR] [--jobs N]"
  fail "${1:-bad arguments}"
}

# Paths given by the caller count from the caller's folder
given() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

# Read the options
cluster_netlist=""
core_netlist=""
bench_tree=""
out=""
jobs=4
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage "$1 needs a value"
  case $1 in
    --cluster) cluster_netlist=$(given "$2") ;;
    --core) core_netlist=$(given "$2") ;;
    --bench-tree) bench_tree=$(given "$2") ;;
    --out) out=$(given "$2") ;;
    --jobs) jobs=$2 ;;
    *) usage "unknown option $1" ;;
  esac
  shift 2
done
cd "$(dirname "$0")/../.."
root=$PWD
bench=${bench_tree:+$bench_tree/}tests/latency/nc_latency_tb.sv

if [ -n "$cluster_netlist$core_netlist" ]; then
  [ -n "$cluster_netlist" ] && [ -n "$core_netlist" ] || usage "a gate-level run needs both --cluster and --core"
  level=netlist
  out=${out:-build/latency_netlist}
else
  level=rtl
  out=${out:-build/latency}
fi
mkdir -p "$out"

# The lane clock gate is a kit cell, which needs a behavioural model here.
cat > "$out/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

if [ $level = rtl ]; then
  sources="rtl/nc_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/nc_pkg.sv$') rtl/macro_models/*.v $out/icg_model.v"

  echo "building the latency probe in $out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
      --top-module nc_latency_tb -Mdir "$out/obj" -o probe $sources "$bench" \
      > "$out/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
    echo "latency probe FAIL: the probe does not build"
    exit 1
  fi

  echo "running"
  "$out/obj/probe" | tee "$out/run.log"
  grep -q '^latency probe PASS' "$out/run.log"
  exit 0
fi

# Check the tools and inputs of the gate-level probe
for tool in verilator python3 yosys timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
echo "gate level: cluster $cluster_netlist, core $core_netlist"
for netlist in "$cluster_netlist" "$core_netlist"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
bench=$(given "$bench")
[ -f "$bench" ] || fail "missing bench $bench"
echo "bench $bench"

# List the netlists with the kit's cell models, the memory models and the clock gate model
set +e
python3 tests/gate_level/sources.py --cluster "$cluster_netlist" --core "$core_netlist" \
  --clock-gate "$out/icg_model.v" --out "$out" --root "$root" 2>&1 | tee "$out/sources.log"
if [ "${PIPESTATUS[0]}" != 0 ]; then
  reason=$(sed -n 's/^error: //p' "$out/sources.log" | tail -1)
  fail "${reason:-the gate-level sources could not be listed, see $out/sources.log}"
fi
{ cat "$out/netlist.f"; echo "$bench"; } > "$out/sources.f"

# Build without C++ optimization, since the compiler's time dominates the short run
echo "building the latency probe in $out"
start=$(date +%s)
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
  --top-module nc_latency_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir "$out/obj" -o probe \
  -f "$out/sources.f" > "$out/build.log" 2>&1
status=$?
[ $status = 124 ] && fail "verilator timed out after 1800 s, see $out/build.log"
if [ $status != 0 ]; then
  grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
  fail "the probe does not build, see $out/build.log"
fi
echo "built in $(($(date +%s) - start)) s"

# Run
echo "running"
start=$(date +%s)
timeout 900 "$out/obj/probe" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
[ $status = 124 ] && fail "the probe timed out after 900 s"
echo "ran in $(($(date +%s) - start)) s"
verdict=$(grep -o '^latency probe FAIL: .*' "$out/run.log" | head -1)
[ -n "$verdict" ] && fail "${verdict#latency probe FAIL: }"
[ $status = 0 ] || fail "the probe ended with status $status and no verdict"
grep -qx 'latency probe PASS' "$out/run.log" || fail "the probe ended without a verdict"
echo "latency probe PASS"
