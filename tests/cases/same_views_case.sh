#!/bin/bash
# Bad input for the layout-view comparison: one pin moved by one grid step must fail it

set -u
cd "$(dirname "$0")/../.."
early=${1:-build/hzm_bank/early/hzm_bank.lef}
final=${2:-build/hzm_bank/hzm_bank.lef}
scratch=${CASES_OUT:-build/check/same_views/cases}
mkdir -p "$scratch"
status=0
bash check/same_views.sh "$early" "$final" || status=1
# Move the first RECT of the first pin by one database unit
awk 'BEGIN { done = 0 } /^ *RECT / && !done { $2 = $2 + 0.001; done = 1 } { print }' "$final" > "$scratch/moved_pin.lef"
if bash check/same_views.sh "$early" "$scratch/moved_pin.lef" > "$scratch/moved_pin.log"; then
  echo "case moved_pin: did not fail"
  status=1
else
  echo "case moved_pin: failed as expected: $(head -1 "$scratch/moved_pin.log")"
fi
if bash check/same_views.sh "$early" "$scratch/none.lef" > "$scratch/missing.log"; then
  echo "case missing: did not fail"
  status=1
else
  echo "case missing: failed as expected: $(head -1 "$scratch/missing.log")"
fi
exit $status
