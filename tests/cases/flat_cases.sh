#!/bin/bash
# Bad inputs for flat timing

set -u
cd "$(dirname "$0")/../.."
project=$PWD
scratch=${CASES_OUT:-$project/build/check/flat/cases}
mkdir -p "$scratch"

# Take the final views, or with --placed the development views that flat_timing.sh --placed wrote
if [ "${1:-}" = "--placed" ]; then
  top_netlist=$project/build/check/flat/hzm_top_3_place.v
  bank_netlist=$project/build/check/flat/hzm_bank_3_place.v
  top_spef=$project/build/check/flat/hzm_top_3_place.spef
  bank_spef=$project/build/check/flat/hzm_bank_3_place.spef
  ideal_clocks=1
else
  top_netlist=$project/build/hzm_top/6_final.v
  bank_netlist=$project/build/hzm_bank/6_final.v
  top_spef=$project/build/hzm_top/6_final.spef
  bank_spef=$project/build/hzm_bank/6_final.spef
  ideal_clocks=0
fi
for input in "$top_netlist" "$bank_netlist" "$top_spef" "$bank_spef"; do
  [ -f "$input" ] || { echo "flat cases: $input does not exist"; echo "flat cases: 0 passed, 1 failed"; exit 1; }
done

# Truncated partition SPEF
# The copy stops halfway through its nets, so the partitions lose part of their parasitics.
lines=$(wc -l < "$bank_spef")
head -n $((lines / 2)) "$bank_spef" > "$scratch/flat_truncated_bank.spef"
echo "-- case flat_truncated_spef: $bank_spef cut to $((lines / 2)) of $lines lines, func at SS"
FLAT_OUT=$scratch FLAT_MODES=func FLAT_CORNERS=SS FLAT_IDEAL_CLOCKS=$ideal_clocks \
  TOP_NETLIST=$top_netlist BANK_NETLIST=$bank_netlist TOP_SPEF=$top_spef BANK_SPEF=$scratch/flat_truncated_bank.spef \
  bash check/flat_timing.sh > "$scratch/flat_truncated_spef.log" 2>&1
status=$?
fault=$(grep -h -E "^FAULT .*(parasitic|spef)" "$scratch/logs/func_SS.log" 2>/dev/null | head -1)
if [ $status -ne 0 ] && [ -n "$fault" ]; then
  echo "   failed as expected: $fault"
  grep -E "^flat_timing" "$scratch/flat_truncated_spef.log"
  echo "flat cases: 1 passed, 0 failed"
  exit 0
fi
echo "   did not fail on the parasitics (exit $status), see $scratch/flat_truncated_spef.log"
echo "flat cases: 0 passed, 1 failed"
exit 1
