#!/usr/bin/env bash
# Flat timing of nc_core
set -euo pipefail
caller=$PWD
cd "$(dirname "$0")/.."

usage() {
  cat <<'USAGE'
usage: scripts/flat_timing.sh [options]
  --core-netlist FILE     nc_core netlist (FLAT_CORE_NETLIST)
  --core-spef FILE        nc_core parasitics (FLAT_CORE_SPEF)
  --cluster-netlist FILE  nc_cluster netlist (FLAT_CLUSTER_NETLIST)
  --cluster-spef FILE     nc_cluster parasitics (FLAT_CLUSTER_SPEF)
  --from-placement        write both netlists and placement-estimate SPEF from 3_place.odb first
  --clocks MODE           propagated or ideal (FLAT_CLOCKS), default ideal with --from-placement
  --out DIR               output folder, default build/flat_timing (FLAT_OUT)
  --constraints DIR       folder of nc_core_func.sdc and nc_core_shift.sdc, default constraints
                          (FLAT_CONSTRAINTS)
  --threads N             threads in all, default 4 (FLAT_THREADS)
FLAT_SESSION_GB (default 5) is the memory kept for each session, and FLAT_TIME_LIMIT (default
3600) the seconds that a session may take.
USAGE
}

verdict_fail() {
  echo "flat timing FAIL: $*"
  exit 1
}

# Paths given by the caller count from the caller's folder
given() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}

results=build/flow/results/asap7
core_netlist=${FLAT_CORE_NETLIST:+$(given "$FLAT_CORE_NETLIST")}
core_spef=${FLAT_CORE_SPEF:+$(given "$FLAT_CORE_SPEF")}
cluster_netlist=${FLAT_CLUSTER_NETLIST:+$(given "$FLAT_CLUSTER_NETLIST")}
cluster_spef=${FLAT_CLUSTER_SPEF:+$(given "$FLAT_CLUSTER_SPEF")}
clocks=${FLAT_CLOCKS:-}
out=${FLAT_OUT:+$(given "$FLAT_OUT")}
constraints=${FLAT_CONSTRAINTS:-constraints}
threads=${FLAT_THREADS:-4}
from_placement=0

# Read the options
while [ $# -gt 0 ]; do
  option=$1
  shift
  case $option in
    --from-placement) from_placement=1; continue ;;
    -h|--help) usage; exit 0 ;;
    --*) [ $# -gt 0 ] || verdict_fail "$option needs a value" ;;
  esac
  case $option in
    --core-netlist) core_netlist=$(given "$1") ;;
    --core-spef) core_spef=$(given "$1") ;;
    --cluster-netlist) cluster_netlist=$(given "$1") ;;
    --cluster-spef) cluster_spef=$(given "$1") ;;
    --clocks) clocks=$1 ;;
    --out) out=$(given "$1") ;;
    --constraints) constraints=$(given "$1") ;;
    --threads) threads=$1 ;;
    *) usage >&2; verdict_fail "unknown option $option" ;;
  esac
  shift
done
out=${out:-build/flat_timing}
core_netlist=${core_netlist:-$results/nc_core/base/6_final.v}
cluster_netlist=${cluster_netlist:-$results/nc_cluster/base/6_final.v}
core_spef=${core_spef:-$(dirname "$core_netlist")/6_final.spef}
cluster_spef=${cluster_spef:-$(dirname "$cluster_netlist")/6_final.spef}

# Placement has no clock tree, so its inputs are timed with ideal clocks unless told otherwise
if [ -z "$clocks" ]; then
  clocks=$([ $from_placement -eq 1 ] && echo ideal || echo propagated)
fi
case $clocks in
  propagated|ideal) ;;
  *) verdict_fail "--clocks must be propagated or ideal, not $clocks" ;;
esac
case $threads in
  ''|*[!0-9]*|0) verdict_fail "--threads must be a positive number, not $threads" ;;
esac

# Check the tools
for tool in sta make gunzip timeout column; do
  command -v "$tool" >/dev/null 2>&1 || verdict_fail "$tool is not installed"
done
[ $from_placement -eq 0 ] || command -v openroad >/dev/null 2>&1 || verdict_fail "openroad is not installed"
[ -n "${FLOW_HOME:-}" ] || verdict_fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
memory_libs=""
for memory in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28; do
  memory_libs="$memory_libs $platform/lib/NLDM/$memory.lib"
done
for input in $platform/config.mk $platform/setRC.tcl $memory_libs $constraints/nc_core_func.sdc \
    $constraints/nc_core_shift.sdc scripts/flat_timing.tcl; do
  [ -s "$input" ] || verdict_fail "$input is missing"
done
mkdir -p "$out"
echo "flat timing of nc_core in $out, clocks $clocks, $threads threads"

# Copy the kit's Liberty files
# config.mk gives the files of each corner, in all three flavours. OpenSTA is given unzipped copies.
kit_libs() {
  printf 'include $(PLATFORM_DIR)/config.mk\nlist:\n\t@echo $(%s_NLDM_LIB_FILES)\n' "$1" |
    make -s -f - list PLATFORM_DIR="$platform" ASAP7_USE_VT="LVT RVT SLVT"
}
declare -A liberty
for corner in slow fast; do
  case $corner in slow) kit=WC ;; fast) kit=BC ;; esac
  files=$(kit_libs $kit) || verdict_fail "config.mk gives no ${kit}_NLDM_LIB_FILES"
  [ "$(wc -w <<<"$files")" -eq 15 ] || verdict_fail "config.mk gives $(wc -w <<<"$files") $kit Liberty files, not 15"
  mkdir -p "$out/lib/$corner"
  liberty[$corner]=""
  for file in $files; do
    [ -s "$file" ] || verdict_fail "$file is missing"
    copy=$out/lib/$corner/$(basename "$file" .gz)
    if [ ! -s "$copy" ] || [ "$file" -nt "$copy" ]; then
      case $file in
        *.gz) gunzip -c "$file" > "$copy.part" ;;
        *) cp "$file" "$copy.part" ;;
      esac
      mv "$copy.part" "$copy"
    fi
    liberty[$corner]="${liberty[$corner]} $copy"
  done
  liberty[$corner]="${liberty[$corner]} $memory_libs"
  echo "  $corner corner: 15 $kit Liberty files and 4 memories"
done

# Write development inputs from placement
# Both designs are written from 3_place.odb, with SPEF from placement estimates and the flow's layer RC.
if [ $from_placement -eq 1 ]; then
  inputs=$out/inputs
  mkdir -p "$inputs"
  cat > "$inputs/write_inputs.tcl" <<'TCL'
read_db $::env(PLACED_ODB)
foreach library $::env(PLACED_LIBERTY) { read_liberty $library }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_OUT).spef
write_verilog $::env(PLACED_OUT).v
TCL
  pids=()
  for design in nc_cluster nc_core; do
    odb=$results/$design/base/3_place.odb
    [ -s "$odb" ] || verdict_fail "$odb is missing"
    echo "writing $design from $odb"
    PLACED_ODB=$odb PLACED_LIBERTY="${liberty[slow]}" PLACED_OUT=$inputs/$design \
      timeout 1800 openroad -no_init -no_splash -exit -threads 1 "$inputs/write_inputs.tcl" \
      > "$inputs/$design.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || verdict_fail "writing the development inputs failed (see $inputs/*.log)"
  done
  if grep -h '^\[ERROR' "$inputs"/*.log; then
    verdict_fail "openroad reported an error while writing the development inputs"
  fi
  core_netlist=$inputs/nc_core.v
  core_spef=$inputs/nc_core.spef
  cluster_netlist=$inputs/nc_cluster.v
  cluster_spef=$inputs/nc_cluster.spef
fi

# Check the inputs
for input in "$core_netlist" "$core_spef" "$cluster_netlist" "$cluster_spef"; do
  [ -s "$input" ] || verdict_fail "$input is missing"
done
echo "  nc_core: $core_netlist, $core_spef"
echo "  nc_cluster: $cluster_netlist, $cluster_spef"

# Share out the threads and the memory
# A session took 3.6 GB on placement estimates with propagated clocks. A routed SPEF is larger,
# so 5 GB are kept for each.
session_gb=${FLAT_SESSION_GB:-5}
available_gb=$(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo)
jobs=$(( available_gb / session_gb ))
[ $jobs -le 4 ] || jobs=4
[ $jobs -le "$threads" ] || jobs=$threads
[ $jobs -ge 1 ] || verdict_fail "$available_gb GB free, less than one session's $session_gb GB"
session_threads=$(( threads / jobs ))
echo "  $available_gb GB free: $jobs sessions at a time, $session_threads threads each"

# Run the sessions
# A session times one mode at one corner. Each waits for a free slot.
time_limit=${FLAT_TIME_LIMIT:-3600}
declare -A pid_of started
running=0
run_session() {
  local mode=$1 corner=$2 dir=$out/$1_$2
  rm -rf "$dir"
  mkdir -p "$dir"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_CLOCKS=$clocks FLAT_LIBERTY="${liberty[$corner]}" \
    FLAT_SDC=$constraints/nc_core_$mode.sdc FLAT_CORE_NETLIST=$core_netlist FLAT_CORE_SPEF=$core_spef \
    FLAT_CLUSTER_NETLIST=$cluster_netlist FLAT_CLUSTER_SPEF=$cluster_spef \
    timeout "$time_limit" sta -no_init -no_splash -exit -threads "$session_threads" scripts/flat_timing.tcl \
    > "$dir/sta.log" 2>&1 &
  pid_of[$mode/$corner]=$!
  started[$mode/$corner]=$(date +%s)
  echo "started $mode $corner (log $dir/sta.log)"
}

declare -A status
sessions="func/slow func/fast shift/slow shift/fast"
queue=$sessions
finished=0
while [ $finished -lt 4 ]; do
  while [ -n "$queue" ] && [ $running -lt $jobs ]; do
    next=${queue%% *}
    [ "$queue" = "$next" ] && queue="" || queue=${queue#* }
    run_session "${next%/*}" "${next#*/}"
    running=$(( running + 1 ))
  done
  wait -n || true
  for session in $sessions; do
    pid=${pid_of[$session]:-}
    [ -n "$pid" ] && [ -z "${status[$session]:-}" ] || continue
    kill -0 "$pid" 2>/dev/null && continue
    code=0
    wait "$pid" || code=$?
    status[$session]=$code
    running=$(( running - 1 ))
    finished=$(( finished + 1 ))
    dir=$out/${session%/*}_${session#*/}
    echo "${session/\// }: $(tail -n 1 "$dir/sta.log") ($(( $(date +%s) - started[$session] )) s, exit $code)"
  done
done

# Judge each session
failures=()
rows=()
for session in $sessions; do
  mode=${session%/*}
  corner=${session#*/}
  dir=$out/${mode}_$corner
  code=${status[$session]}
  row=$dir/row.txt
  if [ "$code" -eq 124 ]; then
    failures+=("$mode $corner timed out after $time_limit s")
  elif [ ! -s "$row" ]; then
    failures+=("$mode $corner ended without a result (exit $code, see $dir/sta.log)")
  elif grep -q '^Error' "$dir/sta.log"; then
    failures+=("$mode $corner: $(grep -m 1 '^Error' "$dir/sta.log")")
  elif [ "$code" -ne 0 ]; then
    failures+=("$mode $corner: $(cut -f 9 "$row")")
  elif [ "$(cut -f 8 "$row")" != PASS ]; then
    failures+=("$mode $corner exited 0 without a pass")
  fi
  [ ! -s "$row" ] || rows+=("$(cut -f 1-8 "$row")")
done

# Write the summary
summary=$out/summary.txt
{
  if [ "$clocks" = ideal ]; then
    echo "nc_core flat timing, clocks ideal (development only), times in ps"
  else
    echo "nc_core flat timing, clocks propagated, times in ps"
  fi
  echo "nc_core: $core_netlist, $core_spef"
  echo "nc_cluster: $cluster_netlist, $cluster_spef"
  echo
  {
    printf 'mode\tcorner\tsetup WNS\tsetup TNS\thold WNS\thold TNS\tunconstrained\tverdict\n'
    for row in "${rows[@]}"; do printf '%s\n' "$row"; done
  } | column -t -s $'\t'
  echo
  {
    printf 'mode\tcorner\tcheck\trank\tslack\tcrossing\tstartpoint\tendpoint\n'
    for session in $sessions; do
      paths=$out/${session%/*}_${session#*/}/paths.txt
      [ ! -s "$paths" ] || cat "$paths"
    done
  } | column -t -s $'\t'
  if [ ${#failures[@]} -gt 0 ]; then
    echo
    printf '%s\n' "${failures[@]}"
  fi
} > "$summary"
cat "$summary"

if [ ${#failures[@]} -gt 0 ]; then
  reasons=${failures[0]}
  for failure in "${failures[@]:1}"; do reasons="$reasons | $failure"; done
  verdict_fail "$reasons"
fi
echo "flat timing PASS"
