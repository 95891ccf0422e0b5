#!/usr/bin/env bash
# Reset simulation on RTL whose bank input queue count has no reset

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=${1:-$root/build/check/reset/queue_no_reset}

rm -rf "$scratch"
mkdir -p "$scratch"
cp -r "$root/rtl" "$scratch/rtl"

# Drop the reset of the queue count
# The count decides head_valid and so the pop and the returned credit, which reaches req_credit.
sed -i "/count <= '0;/d" "$scratch/rtl/bank/hzm_bank_queue.sv"
if cmp -s "$root/rtl/bank/hzm_bank_queue.sv" "$scratch/rtl/bank/hzm_bank_queue.sv"; then
  echo "the reset line of hzm_bank_queue was not found"
  echo "FAIL 1 case could not start"
  exit 1
fi
diff "$root/rtl/bank/hzm_bank_queue.sv" "$scratch/rtl/bank/hzm_bank_queue.sv"

# Run the check, which must fail on the partition
"$root/check/reset_sim.sh" --rtl "$scratch/rtl" --out "$scratch/out" > "$scratch/run.log" 2>&1
status=$?
grep -E "^unknown |^RESULT |^(PASS|FAIL)" "$scratch/run.log"
if [ "$status" -ne 0 ] && grep -q "^RESULT FAIL hzm_bank: .* unknown" "$scratch/run.log"; then
  echo "PASS 1 missing reset caught"
else
  echo "FAIL the missing reset was not caught, see $scratch/run.log"
  exit 1
fi
