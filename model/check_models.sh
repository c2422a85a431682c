#!/bin/bash
set -euo pipefail

model_dir=${1:-$(cd "$(dirname "$0")" && pwd)}
work_dir=${2:-$(cd "$model_dir/.." && pwd)/build/model}
time_limit=300
threads=4

command -v rumur >/dev/null || { echo "FAIL rumur not found"; exit 1; }
command -v cc >/dev/null || { echo "FAIL cc not found"; exit 1; }
mkdir -p "$work_dir"

status=0
for model in messages pipelines; do
  source_file=$model_dir/$model.m
  log=$work_dir/$model.log
  if [ ! -f "$source_file" ]; then
    echo "FAIL $model: $source_file missing"
    status=1
    continue
  fi

  rumur --threads $threads --output "$work_dir/$model.c" "$source_file"
  cc -O2 -mcx16 -o "$work_dir/$model" "$work_dir/$model.c" -lpthread

  set +e
  timeout $time_limit "$work_dir/$model" > "$log" 2>&1
  exit_code=$?
  set -e

  states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ $exit_code -eq 124 ]; then
    echo "FAIL $model: past the limit of $time_limit s"
    status=1
  elif [ $exit_code -ne 0 ] || ! grep -q 'No error found' "$log" || grep -qE 'error trace|deadlock|failed' "$log"; then
    echo "FAIL $model: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
    echo "     counterexample in $log"
    status=1
  elif [ -z "$states" ]; then
    echo "FAIL $model: no state count in $log"
    status=1
  else
    echo "PASS $model: $states"
  fi
done
exit $status
