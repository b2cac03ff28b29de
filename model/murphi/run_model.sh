#!/bin/sh
set -eu

name=$1
model=$2
deadlock=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
build=${model_build:-$here/../../build/model}
limit=300
mkdir -p "$build"

seed=""
expect=""
sizes=""
for setting in "$@"; do
  case $setting in
    seed=*) seed=${setting#seed=} ;;
    expect=*) expect=${setting#expect=} ;;
    *=*) sizes="$sizes $setting" ;;
    *) echo "$name: cannot read setting $setting"; exit 1 ;;
  esac
done

# source with its seed and sizes
source=$build/$name.m
if [ -n "$seed" ]; then
  patch --quiet --output="$source" "$here/$model.m" "$here/$seed"
else
  cp "$here/$model.m" "$source"
fi
for setting in $sizes; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key : [0-9]*;" "$source"; then
    echo "$name: $model.m has no size $key"
    exit 1
  fi
  sed -i "s/^  $key : [0-9]*;/  $key : $value;/" "$source"
done

# verifier
rumur --quiet --threads 2 --colour off --deadlock-detection "$deadlock" --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

log=$build/$name.log
status=0
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//; s/[.]$//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, past the limit of $limit s"
  exit 1
fi

if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log" && [ -n "$explored" ]; then
    echo "$name: PASS, $explored, $seconds s wall"
    exit 0
  fi
  echo "$name: FAIL (exit $status), see $log"
  grep -E 'error|violated|failed|not hit' "$log" | head -n 5
  exit 1
fi

# a seeded model must fail on the named property
if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
  echo "$name: fails as it must ($expect), $explored"
  exit 0
fi
echo "$name: FAIL, the seeded model did not fail on: $expect (exit $status), see $log"
exit 1
