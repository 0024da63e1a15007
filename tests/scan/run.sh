#!/bin/bash
# Scan shift through every chain
set -uo pipefail

fail() {
  echo "scan shift FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 cluster|core [--cluster NETLIST] [--core NETLIST] [--out DIR] [--jobs N]"
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/asap7

# Read the arguments
[ $# -ge 1 ] || usage
level=$1
shift
case $level in
  cluster|core) ;;
  *) usage ;;
esac
cluster_netlist=$results/nc_cluster/base/6_final.v
core_netlist=$results/nc_core/base/6_final.v
out=$root/build/scan/$level
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --cluster) cluster_netlist=${2:?}; shift 2 ;;
    --core) core_netlist=${2:?}; shift 2 ;;
    --out) out=${2:?}; shift 2 ;;
    --jobs) jobs=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done

# Check the tools and inputs
for tool in python3 yosys verilator make timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
netlists=$cluster_netlist
[ "$level" = core ] && netlists="$core_netlist $cluster_netlist"
for netlist in $netlists; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log "$out"/*.trace "$out/sources.f" "$out/config.sh"
echo "scan shift of $level, output in $out"

# Build the cell models and the harness
python3 "$root/tests/scan/prepare.py" --level "$level" --out "$out" --root "$root" $netlists \
  2>&1 | tee "$out/prepare.log"
if [ "${PIPESTATUS[0]}" != 0 ]; then
  reason=$(sed -n 's/^error: //p' "$out/prepare.log" | tail -1)
  fail "${reason:-the models or the harness could not be built, see $out/prepare.log}"
fi
. "$out/config.sh" || fail "no $out/config.sh"

# Compile with Verilator. The C++ is built without optimization, because the
# shift takes well under a second and the compiler's time dominates.
echo "compiling $chains chains, $flops scan flops"
start=$(date +%s)
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j "$jobs" --top-module scan_shift_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -GCHAINS="$chains" -GFLOPS="$flops" -Mdir "$out/obj" -o scan_shift -f "$out/sources.f" \
  > "$out/build.log" 2>&1
status=$?
[ $status = 124 ] && fail "verilator timed out after 1200 s, see $out/build.log"
if [ $status != 0 ]; then
  grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
  fail "verilator stopped with status $status, see $out/build.log"
fi
echo "compiled in $(($(date +%s) - start)) s, $(grep -c '^%Warning' "$out/build.log") warnings in $out/build.log"

# Shift from all-zero and from all-one initial state. Verilator has no X or Z, so the second
# run compares its scan_out with the first, and a difference after the first full shift stands
# for an X or Z at the output. Both runs go ahead when the first fails, to show every finding.
failure=""
run() {
  local name=$1
  shift
  echo "shifting from the all-$name state"
  timeout 600 "$out/obj/scan_shift" "$@" 2>&1 | tee "$out/$name.log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -o 'scan shift FAIL: .*' "$out/$name.log" | head -1)
  if [ "$status" = 124 ]; then
    verdict="the all-$name run timed out after 600 s"
  elif [ -n "$verdict" ]; then
    verdict="all-$name run: ${verdict#scan shift FAIL: }"
  elif [ "$status" != 0 ]; then
    verdict="the all-$name run ended with status $status and no verdict"
  elif ! grep -qx 'scan shift PASS' "$out/$name.log"; then
    verdict="the all-$name run ended without a verdict"
  fi
  [ -z "$failure" ] && failure=$verdict
}
run zero +verilator+rand+reset+0 +trace="$out/zero.trace"
[ -s "$out/zero.trace" ] || fail "${failure:-the all-zero run wrote no trace}"
run one +verilator+rand+reset+1 +reference="$out/zero.trace"
[ -n "$failure" ] && fail "$failure"
grep -q '^compared [1-9][0-9]* cycles' "$out/one.log" || fail "the all-one run compared no cycles with the all-zero run"

# Compare the lengths of the chains that share the longest shift. At the top these are the
# cluster chains with the top's segments ahead of them and chain 16, the top's own on clk.
case $level in
  cluster) balanced="0 1 2 3" ;;
  core) balanced="0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16" ;;
esac
tolerance=2
lengths=$(for chain in $balanced; do
  sed -n "s/^chain $chain: \([0-9][0-9]*\) flops, output .*/\1/p" "$out/zero.log"
done)
[ "$(echo "$lengths" | grep -c .)" = "$(echo $balanced | wc -w)" ] || fail "the all-zero run reports no length for some of chains $balanced"
shortest=$(echo "$lengths" | sort -n | head -1)
longest=$(echo "$lengths" | sort -n | tail -1)
echo "chains ${balanced%% *} to ${balanced##* }: $shortest to $longest flops"
[ $((longest - shortest)) -le $tolerance ] || \
  fail "chains ${balanced%% *} to ${balanced##* } differ by $((longest - shortest)) flops, more than $tolerance"

echo "scan shift PASS"
