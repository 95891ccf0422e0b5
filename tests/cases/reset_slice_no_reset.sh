#!/usr/bin/env bash
# Reset simulation on RTL whose output slice has no reset

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=${1:-$root/build/check/reset/slice_no_reset}

rm -rf "$scratch"
mkdir -p "$scratch"
cp -r "$root/rtl" "$scratch/rtl"

# Drop the reset of the entry valid bits
# The slice drives res_valid and the AXI AW, W and AR valids, so all four stay unknown after reset.
sed -i "/entry_valid <= 2'b00;/d" "$scratch/rtl/top/hzm_out_slice.sv"
if cmp -s "$root/rtl/top/hzm_out_slice.sv" "$scratch/rtl/top/hzm_out_slice.sv"; then
  echo "the reset line of hzm_out_slice was not found"
  echo "FAIL 1 case could not start"
  exit 1
fi
diff "$root/rtl/top/hzm_out_slice.sv" "$scratch/rtl/top/hzm_out_slice.sv"

# Run the check, which must fail on the top alone
"$root/check/reset_sim.sh" --rtl "$scratch/rtl" --out "$scratch/out" > "$scratch/run.log" 2>&1
status=$?
grep -E "^unknown |^RESULT |^(PASS|FAIL)" "$scratch/run.log"
if [ "$status" -ne 0 ] && grep -q "^RESULT PASS hzm_bank" "$scratch/run.log" \
    && grep -q "^RESULT FAIL hzm_top: .* unknown" "$scratch/run.log"; then
  echo "PASS 1 missing reset caught"
else
  echo "FAIL the missing reset was not caught, see $scratch/run.log"
  exit 1
fi
