#!/bin/bash
# Implementation targets of the partition and the top

set -u
cd "$(dirname "$0")/.."
project=$PWD
out=${TARGETS_OUT:-$project/build/check/targets}
time_limit=${TARGETS_TIMEOUT:-3600}
bank_database=${1:-$project/build/hzm_bank/6_final.odb}
top_database=${2:-$project/build/hzm_top/6_final.odb}
levels=${TARGETS_LEVELS:-"hzm_bank hzm_top"}
mkdir -p "$out"

command -v openroad > /dev/null || { echo "targets FAIL: openroad is not installed"; exit 1; }

# Judge each level in a session of its own
# The partition runs first, because the top aligns its clock with the partition's insertion delay.
failed=""
start=$(date +%s)
for level in $levels; do
  database=$bank_database
  [ "$level" = hzm_top ] && database=$top_database
  log=$out/$level.log
  echo "-- $level from $database"
  rm -f "$out/$level.figures"
  ODB=$database TARGETS_OUT=$out timeout "$time_limit" openroad -threads 3 -no_splash -exit check/targets.tcl \
    2>&1 | grep --line-buffered -v -E '^\[INFO' | tee "$log"
  status=${PIPESTATUS[0]}
  last=$(grep -E "^targets (PASS|FAIL) " "$log" | tail -1)
  if [ "$status" = 124 ]; then
    echo "$level timed out after $time_limit s"
    failed="$failed $level"
  elif [ "$status" != 0 ] || [ "${last#targets PASS}" = "$last" ]; then
    failed="$failed $level"
  fi
done

elapsed=$(( $(date +%s) - start ))
if [ -n "$failed" ]; then
  echo "targets FAIL:$failed, $elapsed s"
  exit 1
fi
echo "targets PASS: $levels, $elapsed s"
