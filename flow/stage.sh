#!/usr/bin/env bash
# usage: stage.sh OUTPUT LOG INPUT... -- COMMAND...
# the stage reruns when the content of an input or the command line changes
set -euo pipefail

output=$1
log=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command for $output" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: input $input of $output is missing" >&2
    exit 1
  fi
done

# the thread count changes no result, so it is left out of the digest
command_line=$(printf '%s\n' "$*" | sed -E 's/(-threads |NUM_CORES=)[0-9]+//g')
digest=$( { printf '%s\n' "$command_line"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
stamp=$output.stamp

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$output is up to date"
  exit 0
fi

rm -f "$stamp" "$output"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
"$@" 2>&1 | tee "$log"
if [ ! -f "$output" ]; then
  echo "stage.sh: $output was not written" >&2
  exit 1
fi
echo "$digest" > "$stamp"
