#!/bin/bash
# Scan shift fault runs
set -uo pipefail

fail() {
  echo "scan faults FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/results/asap7/nc_cluster/base/6_final.v}
[ $# -gt 0 ] && shift
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_lib=$flow_home/platforms/asap7/lib/NLDM
out=$root/build/scan/faults
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$kit_lib" ] || fail "no Liberty folder $kit_lib"
for tool in sed cmp diff; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$out" || fail "cannot make $out"

# Take the faults named after the netlist, or else every scan fault and case
faults=$(ls "$root"/tests/faults/scan_*.sed "$root"/tests/cases/scan_*.v 2>/dev/null)
[ -n "$faults" ] || fail "no scan faults in tests/faults or tests/cases"
if [ $# -gt 0 ]; then
  chosen=""
  for name in "$@"; do
    match=$(echo "$faults" | grep -E "/$name\.(sed|v)$")
    [ -n "$match" ] || fail "no scan fault or case $name"
    chosen="$chosen $match"
  done
  faults=$chosen
fi

# Apply a fault to a copy of the netlist, or to a copy of one Liberty file in a kit of links
apply() {
  local fault=$1 name=$2
  local liberty
  liberty=$(sed -n 's/^# liberty: //p' "$fault")
  if [ -z "$liberty" ]; then
    original=$netlist
    copy=$out/$name.v
    kit=$flow_home
  else
    original=$kit_lib/$liberty
    [ -f "$original" ] || { echo "$name: no Liberty file $original"; return 1; }
    kit=$out/$name.kit
    rm -rf "$kit"
    mkdir -p "$kit/platforms/asap7/lib/NLDM" || return 1
    ln -s "$flow_home/platforms/asap7/lef" "$kit/platforms/asap7/lef"
    ln -s "$kit_lib"/* "$kit/platforms/asap7/lib/NLDM/"
    copy=$kit/platforms/asap7/lib/NLDM/$liberty
    rm "$copy"
  fi
  sed -f "$fault" "$original" > "$copy" || { echo "$name: sed failed"; return 1; }
  if cmp -s "$original" "$copy"; then
    echo "$name: the script changed nothing in $original"
    return 1
  fi
  echo "$name: $(diff "$original" "$copy" | grep -c '^>') lines changed in $copy"
}

# Every fault must make the run fail with its expected finding
passed=0
failed=0
for fault in $faults; do
  name=$(basename "$fault")
  name=${name%.*}
  expect=$(sed -n 's,^\(#\|//\) expect: ,,p' "$fault")
  if [ -z "$expect" ]; then
    echo "$name: no expect line"
    failed=$((failed + 1))
    continue
  fi

  # A case is a whole netlist, at the level it names
  if [ "${fault##*.}" = v ]; then
    level=$(sed -n 's,^// level: ,,p' "$fault")
    case $level in
      cluster) arguments="--cluster $fault" ;;
      core) arguments="--core $fault --cluster $netlist" ;;
      *) echo "$name: no level line"; failed=$((failed + 1)); continue ;;
    esac
    kit=$flow_home
  elif apply "$fault" "$name"; then
    level=cluster
    arguments="--cluster $netlist"
    [ "$copy" = "$out/$name.v" ] && arguments="--cluster $copy"
  else
    failed=$((failed + 1))
    continue
  fi

  FLOW_HOME=$kit bash "$root/tests/scan/run.sh" "$level" $arguments --out "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  verdict=$(tail -1 "$out/$name.log")
  if [ $status = 0 ]; then
    echo "$name: the run passed, but should fail"
    failed=$((failed + 1))
  elif ! grep -qF -- "$expect" "$out/$name.log"; then
    echo "$name: the run failed without '$expect': $verdict"
    failed=$((failed + 1))
  else
    if [[ $verdict == *"$expect"* ]]; then
      echo "$name: caught, $verdict"
    else
      echo "$name: caught, $(grep -F -- "$expect" "$out/$name.log" | head -1)"
      echo "$name: $verdict"
    fi
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed = 0 ] || fail "$failed of $((passed + failed)) faults were not caught as expected"
echo "scan faults PASS"
