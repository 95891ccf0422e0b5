#!/bin/bash
# Bad inputs for the target checks

set -u
cd "$(dirname "$0")/../.."
project=$PWD
cases=$project/tests/cases
scratch=${CASES_OUT:-$project/build/check/targets/cases}
bank_database=${1:-$project/build/hzm_bank/3_place.odb}
top_database=${2:-$project/build/hzm_top/3_place.odb}
mkdir -p "$scratch"
passed=0
failed=0

# Run the partition's or the top's targets on one bad input and expect one named target to fail
expect_failure() {
  local name=$1 level=$2 database=$3 target=$4
  shift 4
  local log=$scratch/$name.log
  echo "-- case $name: $level from $database, expecting $target to fail"
  env "$@" TARGETS_OUT=$scratch TARGETS_LEVELS=$level \
    START_ODB="$(dirname "$database")/2_1_floorplan.odb" bash check/targets.sh "$database" "$database" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -E "^FAIL  $target " "$log" | head -1)
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "   failed as expected: $line"
    passed=$((passed + 1))
  else
    echo "   did not fail on $target (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# SLVT cluster
# The partition is copied with every cell in the west half of its core swapped to SLVT.
echo "-- writing the SLVT cluster copy of $bank_database"
cp "$(dirname "$bank_database")/2_1_floorplan.odb" "$scratch/2_1_floorplan.odb"
ODB=$bank_database OUT=$scratch/targets_slvt_cluster.odb openroad -threads 1 -no_splash -exit \
  "$cases/targets_slvt_cluster.tcl" > "$scratch/targets_slvt_cluster_write.log" 2>&1
expect_failure targets_slvt_cluster hzm_bank "$scratch/targets_slvt_cluster.odb" slvt_share

# Power intent with a wrong supply net
expect_failure targets_upf_wrong_net_bank hzm_bank "$bank_database" upf UPF=$cases/targets_upf_wrong_net_bank.upf
if [ -f "$top_database" ]; then
  expect_failure targets_upf_wrong_net_top hzm_top "$top_database" upf UPF=$cases/targets_upf_wrong_net_top.upf
else
  echo "-- case targets_upf_wrong_net_top: $top_database does not exist"
  failed=$((failed + 1))
fi

# Power averaged over the whole workload run
expect_failure targets_ir_whole_run hzm_bank "$bank_database" ir_scaled SIGNOFF_OUT=$cases/targets_ir_whole_run

echo "targets cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
