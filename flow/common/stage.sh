#!/usr/bin/env bash
# Flow stage by content hash
set -euo pipefail

name=$1
stamp=$2
result=$3
shift 3

# Collect the inputs
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "$name: no command after --" >&2
  exit 2
fi
shift
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$name: input $input is missing" >&2
    exit 1
  fi
done
# Hash the inputs' content and the command line. The project's own path is left out, so that a
# copy or a checkout elsewhere hashes alike.
command="$*"
command=${command//$(pwd -P)/.}
command=${command//$PWD/.}
hash=$( {
  for input in "${inputs[@]}"; do
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  done
  printf '%s\n' "$command"
} | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs and result are unchanged
if [ -f "$stamp" ] && [ -f "$result" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

# Run it, and stamp it only once it has passed
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
echo "$name: running"
start=$(date +%s)
"$@"
if [ ! -f "$result" ]; then
  echo "$name: $result was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
