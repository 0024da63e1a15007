#!/bin/bash
# Enable duty of the top's register groups on a bench run
set -euo pipefail
cd "$(dirname "$0")/.."

out=${DUTY_OUT:-build/duty/top}
plusargs=${*:-+case=workload +reg_phase_ps=2300}
mkdir -p "$out"

# Model the clock gate as the kit cell behaves
cat > "$out/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# Take the sources in the order of the design file
sources=$(python3 -c 'import json; d = json.load(open("designs/nc_core.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

echo "building the bench with the duty counters in $out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module nc_core_tb -Mdir "$out/obj" -o bench \
    rtl/macro_models/*.v "$out/icg_model.v" $sources scripts/enable_duty_top.sv \
    > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
  echo "enable duty FAIL: the bench does not build"
  exit 1
fi

echo "running $plusargs +period_ns=0.98"
# shellcheck disable=SC2086
"$out/obj/bench" $plusargs +period_ns=0.98 > "$out/run.log"
grep -q '^BENCH PASS' "$out/run.log" || { tail -5 "$out/run.log"; echo "enable duty FAIL: the bench run failed"; exit 1; }
grep '^FIGURE' "$out/run.log"

# Write the table
awk '/^DUTY / { printf "%-28s %5d %9d %9d %7.2f%%\n", $2, $3, $4, $5, 100.0 * $4 / $5 }' "$out/run.log" \
  | sort > "$out/duty.txt"
{
  printf "%-28s %5s %9s %9s %8s\n" group bits set cycles duty
  cat "$out/duty.txt"
} | tee "$out/duty_table.txt"
echo "enable duty done: $(wc -l < "$out/duty.txt") groups in $out/duty_table.txt"
