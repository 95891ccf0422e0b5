#!/bin/bash
# Murphi model checks

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${BUILD_DIR:-$model_dir/../build/model}
time_limit=300
threads=2
failures=0

# check tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$build_dir" || exit 1

for model in messages pipeline; do
  source_file=$model_dir/$model.m
  verifier=$build_dir/$model
  log=$build_dir/$model.log

  if [ ! -f "$source_file" ]; then
    echo "FAIL $model: $source_file not found"
    failures=$((failures + 1))
    continue
  fi

  # generate and compile the verifier
  echo "== $model: generating verifier"
  if ! rumur --threads $threads --deadlock-detection off --output "$verifier.c" "$source_file"; then
    echo "FAIL $model: rumur could not generate the verifier"
    failures=$((failures + 1))
    continue
  fi
  echo "== $model: compiling"
  if ! cc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread; then
    echo "FAIL $model: verifier did not compile"
    failures=$((failures + 1))
    continue
  fi

  # run with the time limit, showing the verifier's progress lines
  echo "== $model: checking (limit ${time_limit} s, $threads threads)"
  start=$(date +%s)
  timeout $time_limit "$verifier" > "$log" 2>&1 &
  run_pid=$!
  while kill -0 $run_pid 2> /dev/null; do
    sleep 5
    if kill -0 $run_pid 2> /dev/null; then
      explored=$(grep -o '[0-9]* states explored' "$log" | tail -1 | cut -d' ' -f1)
      echo "   $model: $(( $(date +%s) - start )) s, ${explored:-0} states explored"
    fi
  done
  wait $run_pid
  status=$?
  elapsed=$(( $(date +%s) - start ))

  # judge the result
  summary=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$//')
  if [ $status -eq 124 ]; then
    echo "FAIL $model: over ${time_limit} s, see $log"
    failures=$((failures + 1))
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
    reason=$(grep -A2 'error trace for the error' "$log" | grep -v -e 'error trace' -e '^[[:space:]]*$' | head -1 | sed 's/^[[:space:]]*//')
    echo "FAIL $model: ${reason:-no result}, see $log"
    failures=$((failures + 1))
  else
    echo "PASS $model: $summary (${elapsed} s)"
  fi
done

if [ $failures -ne 0 ]; then
  echo "model check: $failures of 2 models failed"
  exit 1
fi
echo "model check: both models pass"
