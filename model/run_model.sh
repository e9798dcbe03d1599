#!/bin/bash
# Usage: run_model.sh [--fails MESSAGE] MODEL NAME [CONSTANT=VALUE ...]
# With --fails the run passes only if the checker stops on MESSAGE.
set -euo pipefail

expected=""
if [ "${1:-}" = "--fails" ]; then
  expected=$2
  shift 2
fi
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
explored=$(grep -o '[0-9]* states, [0-9]* rules' "$out/$name.log" | tail -1 || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAILED, no result after $limit s" >&2
  exit 1
fi

# EXPECTED FAILURE
if [ -n "$expected" ]; then
  if [ "$status" -ne 0 ] && grep -q "1 error(s) found" "$out/$name.log" \
     && grep -qF -- "$expected" "$out/$name.log"; then
    echo "$name: fails as expected ($expected), $explored in $seconds s"
    exit 0
  fi
  echo "$name: FAILED, expected the checker to stop on: $expected (exit $status, log in $out/$name.log)" >&2
  grep -A1 "violated" "$out/$name.log" >&2 || true
  exit 1
fi

if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
  echo "$name: FAILED with exit $status, trace in $out/$name.log" >&2
  grep -A2 "error trace for" "$out/$name.log" | sed -n 3p >&2 || true
  grep -A1 "violated" "$out/$name.log" >&2 || true
  exit 1
fi
echo "$name: no error, $explored in $seconds s"
