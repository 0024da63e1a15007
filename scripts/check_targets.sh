#!/usr/bin/env bash
# Specification targets outside sign-off
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

usage() {
  cat <<'USAGE'
usage: scripts/check_targets.sh [options]
  --cluster ODB        nc_cluster database (build/flow/results/asap7/nc_cluster/base/6_final.odb)
  --core ODB           nc_core database (build/flow/results/asap7/nc_core/base/6_final.odb)
  --floorplan ODB      nc_cluster floorplan (build/flow/results/asap7/nc_cluster/base/2_floorplan.odb)
  --cluster-spef SPEF  parasitics of the cluster database (same name, .spef)
  --core-spef SPEF     parasitics of the core database (same name, .spef)
  --cluster-fault TCL  check a copy of the cluster database that TCL has altered, nc_cluster only
  --core-fault TCL     check a copy of the core database that TCL has altered, nc_core only
  --only LIST          targets, comma separated: slvt,utilization,aspect,channels,clock,pins,latency
  --out DIR            reports (build/targets)
USAGE
}

# Options
flow_results=$root/build/flow/results/asap7
cluster_odb=$flow_results/nc_cluster/base/6_final.odb
core_odb=$flow_results/nc_core/base/6_final.odb
floorplan_odb=$flow_results/nc_cluster/base/2_floorplan.odb
synth_odb=$flow_results/nc_cluster/base/1_synth.odb
cluster_spef=""
core_spef=""
cluster_fault=""
core_fault=""
only=""
out=$root/build/targets
while [ $# -gt 0 ]; do
  case $1 in
    --cluster) cluster_odb=$2; shift 2 ;;
    --core) core_odb=$2; shift 2 ;;
    --floorplan) floorplan_odb=$2; shift 2 ;;
    --cluster-spef) cluster_spef=$2; shift 2 ;;
    --core-spef) core_spef=$2; shift 2 ;;
    --cluster-fault) cluster_fault=$2; shift 2 ;;
    --core-fault) core_fault=$2; shift 2 ;;
    --only) only=${2//,/ }; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; echo "Targets: FAIL (unknown option $1)"; exit 2 ;;
  esac
done
for target in $only; do
  case $target in
    slvt|utilization|aspect|channels|clock|pins|latency) ;;
    *) echo "Targets: FAIL (unknown target $target)"; exit 2 ;;
  esac
done

mkdir -p "$out"
threads=2
failures=()
passes=()

wanted() {
  [ -z "$only" ] && return 0
  for target in "$@"; do
    [[ " $only " == *" $target "* ]] && return 0
  done
  return 1
}

# Levels to check
levels=()
if [ -z "$core_fault" ] && wanted slvt utilization clock; then levels+=(nc_cluster); fi
if [ -z "$cluster_fault" ] && wanted slvt aspect channels clock pins; then levels+=(nc_core); fi
run_latency=0
if [ -z "$cluster_fault$core_fault" ] && wanted latency; then run_latency=1; fi

for tool in openroad make taskset; do
  if ! command -v "$tool" > /dev/null; then
    echo "Targets: FAIL ($tool is not installed)"
    exit 1
  fi
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform_dir=$flow_home/platforms/asap7

check_level() {
  local level=$1 odb=$2 spef=$3 fault=$4
  local stem=${odb%.odb}
  local sdc=$stem.sdc
  [ -n "$spef" ] || spef=$stem.spef
  local log=$out/$level.log

  echo "== $level: $odb"

  # Alter a copy for a fault case, keeping the original's constraints and parasitics
  if [ -n "$fault" ]; then
    local name
    name=$(basename "${fault%.tcl}")
    local copy=$out/faults/$name.odb
    mkdir -p "$out/faults"
    rm -f "$copy"
    echo "fault $fault: writing $copy"
    if ! FAULT_IN=$odb FAULT_OUT=$copy PLATFORM_DIR=$platform_dir \
        openroad -exit -no_init -no_splash -threads $threads "$fault" > "$out/faults/$name.log" 2>&1 \
        || [ ! -f "$copy" ]; then
      tail -5 "$out/faults/$name.log"
      failures+=("$level fault script")
      return
    fi
    grep '^fault: ' "$out/faults/$name.log"
    odb=$copy
  fi

  # Slow corner libraries, as the flow reads them
  local libs
  libs=$(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME="$root/build/flow" print-SLOW_LIB_FILES 2> "$out/$level.libs.err" | sed -n 's/^SLOW_LIB_FILES: *//p')
  [ -n "$libs" ] || echo "no slow corner libraries from the flow configuration, see $out/$level.libs.err"

  # Tool messages go to the log only, apart from errors
  TARGET_LEVEL=$level TARGET_ODB=$odb TARGET_SDC=$sdc TARGET_SPEF=$spef TARGET_FLOORPLAN=$floorplan_odb TARGET_SYNTH=$synth_odb \
    TARGET_LIBS=$libs TARGET_PIN_PLAN=$root/flow/nc_core/pin_plan.tcl TARGET_ONLY=$only PLATFORM_DIR=$platform_dir \
    openroad -exit -no_init -no_splash -threads $threads "$root/scripts/check_targets.tcl" 2>&1 \
    | tee "$log" | grep --line-buffered -v -E '^\[(INFO|WARNING) '
  local status=${PIPESTATUS[0]}
  local before=${#failures[@]}
  local verdict
  verdict=$(grep -E "^$level targets: (PASS|FAIL)" "$log" | tail -1)
  while read -r outcome target; do
    target=${target%%:*}
    if [ "$outcome" = FAIL ]; then
      [[ " ${failures[*]} " == *" $level $target "* ]] || failures+=("$level $target")
    fi
  done < <(grep -E '^  (PASS|FAIL)  ' "$log" | sed -E 's/^  (PASS|FAIL)  /\1 /')
  if [ -z "$verdict" ]; then
    echo "$level: the session ended with status $status and no verdict, see $log"
    failures+=("$level session")
  elif [ $status -ne 0 ] && [[ $verdict == *PASS* ]]; then
    echo "$level: the session ended with status $status after its verdict"
    failures+=("$level session")
  elif [[ $verdict == *PASS* ]]; then
    passes+=("$level")
  elif [ ${#failures[@]} -eq "$before" ]; then
    failures+=("$level verdict")
  fi
}

for level in "${levels[@]}"; do
  case $level in
    nc_cluster) check_level nc_cluster "$cluster_odb" "$cluster_spef" "$cluster_fault" ;;
    nc_core) check_level nc_core "$core_odb" "$core_spef" "$core_fault" ;;
  esac
done

# Latency probe
# Pin the probe to two processors, because its build runs four jobs.
if [ $run_latency -eq 1 ]; then
  echo "== latency: tests/latency/run.sh"
  cpus=$(taskset -pc $$ | sed 's/.*: //' | tr ',' '\n' \
    | awk -F- '{ last = NF > 1 ? $2 : $1; for (cpu = $1; cpu <= last; cpu++) print cpu }' | tail -2 | paste -sd,)
  if taskset -c "$cpus" bash tests/latency/run.sh > "$out/latency.log" 2>&1 \
      && grep -q '^latency probe PASS' "$out/latency.log"; then
    grep -E '^(worst lane|latency probe)' "$out/latency.log"
    passes+=(latency)
  else
    tail -5 "$out/latency.log"
    failures+=(latency)
  fi
fi

# Verdict
if [ ${#levels[@]} -eq 0 ] && [ $run_latency -eq 0 ]; then
  echo "Targets: FAIL (nothing selected)"
  exit 1
fi
if [ ${#failures[@]} -gt 0 ]; then
  echo "Targets: FAIL ($(IFS=,; echo "${failures[*]}" | sed 's/,/, /g'))"
  exit 1
fi
echo "Targets: PASS ($(IFS=,; echo "${passes[*]}" | sed 's/,/, /g')${only:+, only $only})"
