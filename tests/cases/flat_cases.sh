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
passed=0
failed=0
if [ $status -ne 0 ] && [ -n "$fault" ]; then
  echo "   failed as expected: $fault"
  grep -E "^flat_timing" "$scratch/flat_truncated_spef.log"
  passed=$((passed + 1))
else
  echo "   did not fail on the parasitics (exit $status), see $scratch/flat_truncated_spef.log"
  failed=$((failed + 1))
fi

# Reference register ranked over both levels
# A copy of the check whose register list keeps the partitions' registers while the constraints are read, so that
# at_mean_arrival may take a partition register as the port budgets' reference, as the check did before.
copy=$scratch/reference_copy
rm -rf "$copy"
mkdir -p "$copy/check" "$copy/flow"
cp check/flat_timing.sh check/flat_timing.tcl "$copy/check/"
cp -r flow/sdc "$copy/flow/sdc"
sed -i 's/^  if {\[lindex \[info level -1\] 0\] ne "::clock_arrival::latencies" && \[lindex \[info level -1\] 0\] ne "latencies"} {$/  if {1} {/' \
  "$copy/check/flat_timing.tcl"
if cmp -s check/flat_timing.tcl "$copy/check/flat_timing.tcl"; then
  echo "   flat_partition_reference: the edit did not apply"
  failed=$((failed + 1))
else
  echo "-- case flat_partition_reference: the partitions' registers ranked for the reference, shift at FF"
  FLAT_OUT=$scratch/reference FLAT_MODES=shift FLAT_CORNERS=FF FLAT_IDEAL_CLOCKS=$ideal_clocks \
    TOP_NETLIST=$top_netlist BANK_NETLIST=$bank_netlist TOP_SPEF=$top_spef BANK_SPEF=$bank_spef \
    bash "$copy/check/flat_timing.sh" > "$scratch/flat_partition_reference.log" 2>&1
  status=$?
  fault=$(grep -h -E "^FAULT the reference of .* lies inside a partition" "$scratch/reference/logs/shift_FF.log" 2>/dev/null \
    | head -1)
  if [ $status -ne 0 ] && [ -n "$fault" ]; then
    echo "   failed as expected: $fault"
    passed=$((passed + 1))
  else
    echo "   did not fail on the reference (exit $status), see $scratch/flat_partition_reference.log"
    failed=$((failed + 1))
  fi
fi

echo "flat cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
