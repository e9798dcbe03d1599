#!/bin/bash
# Usage: run_model.sh MODEL NAME [CONSTANT=VALUE ...]
set -euo pipefail

model=$1
name=$2
shift 2
out=${MODEL_OUT:-build/model}
limit=300
mkdir -p "$out"

# Constants are overridden on a copy, so the committed model keeps its own sizes
source="$out/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: [0-9]*;" "$source"; then
    echo "$name: $model has no constant $key" >&2
    exit 1
  fi
  sed -i "s/^  $key: [0-9]*;/  $key: $value;/" "$source"
done

rumur --threads 2 --deadlock-detection stuck --pack-state off --output "$out/$name.c" "$source"
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  echo "$name: FAILED, no result after $limit s" >&2
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
  echo "$name: FAILED with exit $status, trace in $out/$name.log" >&2
  grep -A2 "error trace for" "$out/$name.log" | sed -n 3p >&2 || true
  grep -A1 "violated" "$out/$name.log" >&2 || true
  exit 1
fi
echo "$name: no error, $(grep -o '[0-9]* states, [0-9]* rules' "$out/$name.log" | tail -1) in $seconds s"
