#!/usr/bin/env bash
# Power simulation with the drain ending before its write responses

set -u -o pipefail

cd "$(dirname "$0")/../.."
scratch=${1:-build/check/power/cases/drain_early}

# copy the RTL and end the power-down drain once the banks are done, without waiting for the B responses
rm -rf "$scratch"
mkdir -p "$scratch"
cp -r rtl "$scratch/rtl"
sed -i 's/assign drain_finished = finishing \&\& drain;/assign drain_finished = busy \&\& banks_done == 4'"'"'b1111 \&\& drain;/' \
  "$scratch/rtl/top/hzm_flush.sv"
if diff -q rtl/top/hzm_flush.sv "$scratch/rtl/top/hzm_flush.sv" > /dev/null; then
  echo "power_drain_early: the edit did not apply"
  exit 1
fi
diff rtl/top/hzm_flush.sv "$scratch/rtl/top/hzm_flush.sv"

# expect the simulation to fail where pm_pwr_req falls earlier than in the testbench run
# The recorded B responses still arrive before that edge, so only the comparison with the testbench run sees it.
check/power_sim.sh --rtl "$scratch/rtl" --build "$scratch/sim" --runs power | tee "$scratch/power_sim.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q "PORT .*pm_pwr_req" "$scratch/power_sim.log"; then
  echo "power_drain_early: the check failed as it should"
  exit 0
fi
echo "power_drain_early: the check did not catch the early drain"
exit 1
