#!/bin/bash
# Build and run the event latency probe with Verilator.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/latency
mkdir -p "$out"

# The lane clock gate is a kit cell, which needs a behavioural model here.
cat > "$out/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

sources="rtl/nc_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/nc_pkg.sv$') rtl/macro_models/*.v $out/icg_model.v"

echo "building the latency probe in $out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module nc_latency_tb -Mdir "$out/obj" -o probe $sources tests/latency/nc_latency_tb.sv \
    > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
  echo "latency probe FAIL: the probe does not build"
  exit 1
fi

echo "running"
"$out/obj/probe" | tee "$out/run.log"
grep -q '^latency probe PASS' "$out/run.log"
