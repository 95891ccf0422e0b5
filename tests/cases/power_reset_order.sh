#!/usr/bin/env bash
# Power simulation with the bank reset released before the bank clocks start

set -u -o pipefail

cd "$(dirname "$0")/../.."
scratch=${1:-build/check/power/cases/reset_order}

# copy the RTL and swap the sequencer's clock-start and reset-release steps
rm -rf "$scratch"
mkdir -p "$scratch"
cp -r rtl "$scratch/rtl"
sed -i -e "s/clock_request <= 1'b1;/CLOCK_STEP/" -e "s/reset_request <= 1'b0;/clock_request <= 1'b1;/" \
  -e "s/CLOCK_STEP/reset_request <= 1'b0;/" "$scratch/rtl/top/hzm_pm_seq.sv"
if [ "$(diff rtl/top/hzm_pm_seq.sv "$scratch/rtl/top/hzm_pm_seq.sv" | grep -c '^>')" -ne 2 ]; then
  echo "power_reset_order: the edit did not apply"
  exit 1
fi
diff rtl/top/hzm_pm_seq.sv "$scratch/rtl/top/hzm_pm_seq.sv"

# expect unknown bank outputs at the clamps, since the synchronous bank reset never sees a clock edge
check/power_sim.sh --rtl "$scratch/rtl" --build "$scratch/sim" --runs power | tee "$scratch/power_sim.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q "CLAMP .*VDD_HZ on" "$scratch/power_sim.log"; then
  echo "power_reset_order: the check failed as it should"
  exit 0
fi
echo "power_reset_order: the check did not catch the reset released before the clocks"
exit 1
