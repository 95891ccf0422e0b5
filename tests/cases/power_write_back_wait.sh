#!/usr/bin/env bash
# Power simulation with the sequencer's wait for the write-back drain removed

set -u -o pipefail

cd "$(dirname "$0")/../.."
scratch=${1:-build/check/power/cases/write_back_wait}

# copy the RTL and let the sequencer go on without the drain's acknowledge
rm -rf "$scratch"
mkdir -p "$scratch"
cp -r rtl "$scratch/rtl"
sed -i 's/ \&\& drain_done == drain_request;/;/' "$scratch/rtl/top/hzm_pm_seq.sv"
if diff -q rtl/top/hzm_pm_seq.sv "$scratch/rtl/top/hzm_pm_seq.sv" > /dev/null; then
  echo "power_write_back_wait: the edit did not apply"
  exit 1
fi
diff rtl/top/hzm_pm_seq.sv "$scratch/rtl/top/hzm_pm_seq.sv"

# expect the simulation to fail on the write-back check
check/power_sim.sh --rtl "$scratch/rtl" --build "$scratch/sim" --runs power | tee "$scratch/power_sim.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q "DIRTY LINE" "$scratch/power_sim.log"; then
  echo "power_write_back_wait: the check failed as it should"
  exit 0
fi
echo "power_write_back_wait: the check did not catch the missing wait"
exit 1
