#!/usr/bin/env bash
# Enable duty on the workload
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/gate_duty
case_args="+case=workload +reg_phase_ps=2300 +period_ns=0.98"
mkdir -p "$out"

# Model the lane clock gate, which is a kit cell
cat > "$out/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# Build the bench with the monitors bound in
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/nc_core.json"))["files"]))')
echo "gate duty: building the bench with scripts/gate_duty.sv in $out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps -j 4 \
  --x-initial unique --x-assign unique --top-module nc_core_tb -Mdir "$out/obj" -o bench \
  $sources rtl/macro_models/*.v "$out/icg_model.v" tb/nc_core_tb.sv scripts/gate_duty.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "gate duty FAIL: the bench does not build"; exit 1; }

# Run the whole workload, then its event window
echo "gate duty: running the workload ($case_args)"
"$out/obj/bench" +verilator+seed+1 $case_args > "$out/run.log"
grep -q '^BENCH PASS' "$out/run.log" || { tail -5 "$out/run.log"; echo "gate duty FAIL: the workload failed"; exit 1; }
grep '^FIGURE' "$out/run.log"
from=$(awk '$2 == "window_start_ns" { print $3 }' "$out/run.log")
to=$(awk '$2 == "window_end_ns" { print $3 }' "$out/run.log")
echo "gate duty: running the event window, $from to $to ns"
"$out/obj/bench" +verilator+seed+1 $case_args +duty_from_ns=$from +duty_to_ns=$to > "$out/window.log"
grep -q '^BENCH PASS' "$out/window.log" || { echo "gate duty FAIL: the window run failed"; exit 1; }

# Average each enable over its gates, in cluster 0 and in all four
summary() {
  awk -v label="$2" '
    $1 == "duty" {
      group = $3
      cluster = ($2 ~ /u_cluster0\./) ? 0 : 1
      set[group, cluster] += $5; cycles[group, cluster] += $6; gates[group, cluster]++
      set[group, 2] += $5; cycles[group, 2] += $6; gates[group, 2]++
      if (!(group in seen)) { seen[group] = 1; order[++groups] = group }
      if (cluster == 0 && $5 / $6 > peak[group]) peak[group] = $5 / $6
      if (cluster == 0) length_of_run = $6
    }
    END {
      printf "%s, %d cycles of cluster 0\n", label, length_of_run
      printf "%-15s %6s %12s %12s %12s\n", "enable", "count", "cluster 0 %", "worst one %", "clusters %"
      for (i = 1; i <= groups; i++) {
        g = order[i]
        printf "%-15s %6d %12.3f %12.3f %12.3f\n", g, gates[g, 0], 100 * set[g, 0] / cycles[g, 0], \
          100 * peak[g], 100 * set[g, 2] / cycles[g, 2]
      }
    }' "$1"
}

summary "$out/run.log" "whole run" | tee "$out/duty.txt"
summary "$out/window.log" "event window" | tee -a "$out/duty.txt"
echo "gate duty: table in $out/duty.txt"
